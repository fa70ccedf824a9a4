// ============================================================================
// group_accumulate.sv : carry-save sums of a pixel's weights and products
// ============================================================================

module group_accumulate #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                group_valid,
  input  logic                group_first,
  input  logic [LANES*8-1:0]  weights,
  input  logic [LANES*18-1:0] products,
  output logic [12:0]         weight_sum,
  output logic [22:0]         color_sum
);

  // ==========================================================================
  // Row layout
  // ==========================================================================
  // A row holds the color field in bits 35:13 and the weight field in bits
  // 12:0. Carries out of bit 12 are dropped rather than passed into the color
  // field. Both sums fit their fields, so the fields add modulo their widths
  // and the final add of each field is exact.
  localparam int          ROWS        = LANES + 2;
  localparam logic [35:0] FIELD_CARRY = ~(36'd1 << 13);

  function automatic int rows_after(int levels);
    int rows;
    rows = ROWS;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [35:0] running_sum;
  logic [35:0] running_carry;

  // ==========================================================================
  // Carry-save tree
  // ==========================================================================
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = rows_after(level);
    logic [35:0] row [COUNT];

    if (level == 0) begin : leaves
      for (genvar lane = 0; lane < LANES; lane++) begin : lane_rows
        assign row[lane] = {5'b0, products[lane*18 +: 18], 5'b0, weights[lane*8 +: 8]};
      end
      assign row[LANES]     = group_first ? '0 : running_sum;
      assign row[LANES + 1] = group_first ? '0 : running_carry;
    end else begin : compress
      localparam int INPUTS  = rows_after(level - 1);
      localparam int TRIPLES = INPUTS / 3;

      for (genvar adder = 0; adder < TRIPLES; adder++) begin : adders
        logic [35:0] first;
        logic [35:0] second;
        logic [35:0] third;
        logic [34:0] majority;
        assign first    = tree[level-1].row[3*adder];
        assign second   = tree[level-1].row[3*adder + 1];
        assign third    = tree[level-1].row[3*adder + 2];
        assign majority = (first[34:0] & second[34:0]) | (first[34:0] & third[34:0]) | (second[34:0] & third[34:0]);
        assign row[2*adder]     = first ^ second ^ third;
        assign row[2*adder + 1] = {majority, 1'b0} & FIELD_CARRY;
      end

      for (genvar spare = 3*TRIPLES; spare < INPUTS; spare++) begin : passes
        assign row[spare - TRIPLES] = tree[level-1].row[spare];
      end
    end
  end

  // ==========================================================================
  // Running sum
  // ==========================================================================
  logic sum_clk;

  clock_gate sum_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    running_sum   <= tree[LEVELS].row[0];
    running_carry <= tree[LEVELS].row[1];
  end

  // ==========================================================================
  // Final add
  // ==========================================================================
  assign weight_sum = running_sum[12:0] + running_carry[12:0];
  assign color_sum  = running_sum[35:13] + running_carry[35:13];

endmodule
