// ============================================================================
// target_capture.sv : target patch and fallback sample of a pixel
// ============================================================================

module target_capture (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                capture,
  input  logic [1:0]           fallback_column,
  input  logic [1:0]           fallback_row,
  input  logic [2:0][2:0][9:0] center_white,
  input  logic [2:0][3:0][9:0] center_raw,
  output logic [89:0]          tgt_white,
  output logic [9:0]           fallback_raw
);

  // ==========================================================================
  // Capture clock
  // ==========================================================================
  // Capture is the cycle of group 0, before any later beat has moved the
  // window, so column x + i - 1 sits at position 10 + i. Both registers hold
  // until the next pixel's group 0, which comes after this pixel's last
  // group.
  logic capture_clk;

  clock_gate capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // ==========================================================================
  // Target patch
  // ==========================================================================
  logic [89:0] patch;

  for (genvar j = 0; j < 3; j++) begin : patch_rows
    for (genvar i = 0; i < 3; i++) begin : patch_columns
      assign patch[(j*3 + i)*10 +: 10] = center_white[i][j];
    end
  end

  always_ff @(posedge capture_clk) begin
    tgt_white <= patch;
  end

  // ==========================================================================
  // Fallback sample
  // ==========================================================================
  // fallback_column is dx + 1 and fallback_row is dy + 2.
  logic [9:0] fallback_next;

  always_comb begin
    fallback_next = '0;
    for (int column = 0; column < 3; column++) begin
      for (int row = 0; row < 4; row++) begin
        if (fallback_column == 2'(column) && fallback_row == 2'(row)) begin
          fallback_next = center_raw[column][row];
        end
      end
    end
  end

  always_ff @(posedge capture_clk) begin
    fallback_raw <= fallback_next;
  end

endmodule
