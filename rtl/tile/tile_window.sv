// ============================================================================
// tile_window.sv : column skew and sliding white and raw window
// ============================================================================

module tile_window
  import lane_order_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          shift,
  input  logic          even_tile,
  input  logic [219:0]  col_white,
  input  logic [179:0]  col_raw,
  output white_window_t window_white,
  output raw_window_t   window_raw
);

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  logic window_clk;
  logic skew_clk;

  clock_gate window_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  clock_gate skew_gate (
    .clk         (clk),
    .enable      (shift & even_tile),
    .test_enable (scan_en),
    .gated_clk   (skew_clk)
  );

  // ==========================================================================
  // White rows
  // ==========================================================================
  // Even tiles see their pixel's column x + 5 as the older column of a beat,
  // so the newer column waits one beat in the skew register. Samples that
  // no lane, target or fallback reads get no flip-flop and read as zero.
  for (genvar row = 0; row < WHITE_ROWS; row++) begin : white_rows
    localparam logic [COLUMNS-1:0] KEEP = stored_positions(white_reads(LANES, row));

    logic [9:0] skew;
    logic [9:0] older;
    logic [9:0] newer;

    always_ff @(posedge skew_clk) begin
      skew <= col_white[(WHITE_ROWS + row)*10 +: 10];
    end

    assign older = even_tile ? skew : col_white[row*10 +: 10];
    assign newer = even_tile ? col_white[row*10 +: 10] : col_white[(WHITE_ROWS + row)*10 +: 10];

    for (genvar position = 0; position < COLUMNS; position++) begin : positions
      if (!KEEP[position]) begin : empty
        assign window_white[position][row] = '0;
      end else begin : kept
        logic [9:0] sample;

        if (position == COLUMNS - 1) begin : newest
          always_ff @(posedge window_clk) begin
            sample <= newer;
          end
        end else if (position == COLUMNS - 2) begin : second
          always_ff @(posedge window_clk) begin
            sample <= older;
          end
        end else begin : shifted
          always_ff @(posedge window_clk) begin
            sample <= window_white[position + 2][row];
          end
        end

        assign window_white[position][row] = sample;
      end
    end
  end

  // ==========================================================================
  // Raw rows
  // ==========================================================================
  for (genvar row = 0; row < RAW_ROWS; row++) begin : raw_rows
    localparam logic [COLUMNS-1:0] KEEP = stored_positions(raw_reads(LANES, row));

    logic [9:0] skew;
    logic [9:0] older;
    logic [9:0] newer;

    always_ff @(posedge skew_clk) begin
      skew <= col_raw[(RAW_ROWS + row)*10 +: 10];
    end

    assign older = even_tile ? skew : col_raw[row*10 +: 10];
    assign newer = even_tile ? col_raw[row*10 +: 10] : col_raw[(RAW_ROWS + row)*10 +: 10];

    for (genvar position = 0; position < COLUMNS; position++) begin : positions
      if (!KEEP[position]) begin : empty
        assign window_raw[position][row] = '0;
      end else begin : kept
        logic [9:0] sample;

        if (position == COLUMNS - 1) begin : newest
          always_ff @(posedge window_clk) begin
            sample <= newer;
          end
        end else if (position == COLUMNS - 2) begin : second
          always_ff @(posedge window_clk) begin
            sample <= older;
          end
        end else begin : shifted
          always_ff @(posedge window_clk) begin
            sample <= window_raw[position + 2][row];
          end
        end

        assign window_raw[position][row] = sample;
      end
    end
  end

endmodule
