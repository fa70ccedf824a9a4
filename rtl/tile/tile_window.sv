// ============================================================================
// tile_window.sv : column skew and sliding white and raw window
// ============================================================================

module tile_window
  import lane_order_pkg::*;
#(
  parameter  int LANES         = 6,
  localparam int WHITE_SAMPLES = white_samples(LANES),
  localparam int RAW_SAMPLES   = raw_samples(LANES)
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       shift,
  input  logic                       even_tile,
  input  logic [219:0]               col_white,
  input  logic [179:0]               col_raw,
  output logic [WHITE_SAMPLES*10-1:0] window_white,
  output logic [RAW_SAMPLES*10-1:0]   window_raw
);

  localparam white_mask_t WHITE_KEEP = white_kept(LANES);
  localparam raw_mask_t   RAW_KEEP   = raw_kept(LANES);
  localparam white_mask_t WHITE_BUS  = white_bus(LANES);
  localparam raw_mask_t   RAW_BUS    = raw_bus(LANES);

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
  // so the newer column waits one beat in the skew register. Only samples
  // that a lane, the target patch or the fallback reads are stored, with
  // the positions they pass on the way down, and only those read go out.
  for (genvar row = 0; row < WHITE_ROWS; row++) begin : white_rows
    logic [9:0] skew;
    logic [9:0] older;
    logic [9:0] newer;

    always_ff @(posedge skew_clk) begin
      skew <= col_white[(WHITE_ROWS + row)*10 +: 10];
    end

    assign older = even_tile ? skew : col_white[row*10 +: 10];
    assign newer = even_tile ? col_white[row*10 +: 10] : col_white[(WHITE_ROWS + row)*10 +: 10];

    for (genvar position = 0; position < COLUMNS; position++) begin : positions
      if (WHITE_KEEP[row][position]) begin : kept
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
            sample <= positions[position + 2].kept.sample;
          end
        end

        if (WHITE_BUS[row][position]) begin : read
          localparam int INDEX = white_index(WHITE_BUS, row, position);

          assign window_white[INDEX*10 +: 10] = sample;
        end
      end
    end
  end

  // ==========================================================================
  // Raw rows
  // ==========================================================================
  for (genvar row = 0; row < RAW_ROWS; row++) begin : raw_rows
    logic [9:0] skew;
    logic [9:0] older;
    logic [9:0] newer;

    always_ff @(posedge skew_clk) begin
      skew <= col_raw[(RAW_ROWS + row)*10 +: 10];
    end

    assign older = even_tile ? skew : col_raw[row*10 +: 10];
    assign newer = even_tile ? col_raw[row*10 +: 10] : col_raw[(RAW_ROWS + row)*10 +: 10];

    for (genvar position = 0; position < COLUMNS; position++) begin : positions
      if (RAW_KEEP[row][position]) begin : kept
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
            sample <= positions[position + 2].kept.sample;
          end
        end

        if (RAW_BUS[row][position]) begin : read
          localparam int INDEX = raw_index(RAW_BUS, row, position);

          assign window_raw[INDEX*10 +: 10] = sample;
        end
      end
    end
  end

endmodule
