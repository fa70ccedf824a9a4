// ============================================================================
// tile_normalize.sv : reciprocal of the weight sum and scaled output
// ============================================================================

module tile_normalize #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sums_valid,
  input  logic [12:0] weight_sum,
  input  logic [22:0] color_sum,
  input  logic [9:0]  fallback_raw,
  output logic        pix_valid,
  output logic [9:0]  pix_data
);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // The reciprocal takes twelve radix-4 digits. Each divider stage works on
  // one pixel for 24 / LANES cycles, which is the shortest pixel interval, so
  // LANES / 2 stages give every pixel the same twelve cycles.
  localparam int CYCLES = 24 / LANES;
  localparam int STAGES = LANES / 2;
  localparam int DIGITS = CYCLES * STAGES;

  // progress[n] marks the pixel whose sums were final n + 1 cycles earlier
  logic [DIGITS+4:0] progress;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      progress <= '0;
    end else begin
      progress <= {progress[DIGITS+3:0], sums_valid};
    end
  end

  assign pix_valid = progress[DIGITS+4];

  // ==========================================================================
  // Divider entry
  // ==========================================================================
  // A weight sum of zero becomes a division of the fallback sample by one,
  // so the output needs no select. For a divisor of one the reciprocal is
  // 2^24, held as quotient bit 24 with a zero remainder. Any other divisor
  // starts from remainder 1 after a zero bit 24.
  logic        sum_empty;
  logic        sum_small;
  logic [12:0] entry_divisor;
  logic [22:0] entry_numerator;
  logic [12:0] entry_remainder;

  assign sum_empty       = ~|weight_sum;
  assign sum_small       = ~|weight_sum[12:1];
  assign entry_divisor   = {weight_sum[12:1], weight_sum[0] | sum_empty};
  assign entry_numerator = sum_empty ? {13'b0, fallback_raw} : color_sum;
  assign entry_remainder = {12'b0, ~sum_small};

  // ==========================================================================
  // Divider stages
  // ==========================================================================
  for (genvar stage = 0; stage < STAGES; stage++) begin : divider
    localparam int FIRST     = stage * CYCLES;
    localparam int HELD_BITS = 1 + 2 * (FIRST + CYCLES - 1);

    logic                 entry;
    logic                 working;
    logic [12:0]          divisor;
    logic [14:0]          divisor_triple;
    logic [22:0]          numerator;
    logic [12:0]          remainder;
    logic [HELD_BITS-1:0] quotient;
    logic [14:0]          triple_used;
    logic [14:0]          scaled;
    logic [14:0]          divisor_double;
    logic                 fits_one;
    logic                 fits_two;
    logic                 fits_three;
    logic [1:0]           digit;
    logic [12:0]          remainder_next;
    logic [HELD_BITS+1:0] quotient_next;

    assign working = |progress[FIRST +: CYCLES-1];

    // Radix-4 digit
    assign scaled         = {remainder, 2'b00};
    assign divisor_double = {1'b0, divisor, 1'b0};
    assign fits_one       = scaled >= 15'(divisor);
    assign fits_two       = scaled >= divisor_double;
    assign fits_three     = scaled >= triple_used;

    always_comb begin
      if (fits_three) begin
        digit          = 2'd3;
        remainder_next = 13'(scaled - triple_used);
      end else if (fits_two) begin
        digit          = 2'd2;
        remainder_next = 13'(scaled - divisor_double);
      end else if (fits_one) begin
        digit          = 2'd1;
        remainder_next = 13'(scaled - 15'(divisor));
      end else begin
        digit          = 2'd0;
        remainder_next = scaled[12:0];
      end
    end

    assign quotient_next = {quotient, digit};

    // Divisor, its triple and the numerator
    logic pass_clk;

    clock_gate pass_gate (
      .clk         (clk),
      .enable      (entry),
      .test_enable (scan_en),
      .gated_clk   (pass_clk)
    );

    if (stage == 0) begin : head
      // The triple is formed during digit 0 and is not ready for it. The
      // remainder is then at most 1, so digit 0 is at most 2 and the
      // comparison with the triple is switched off by forcing it to all ones.
      logic triple_clk;

      assign entry       = sums_valid;
      assign triple_used = divisor_triple | {15{progress[0]}};

      always_ff @(posedge pass_clk) begin
        divisor   <= entry_divisor;
        numerator <= entry_numerator;
      end

      clock_gate triple_gate (
        .clk         (clk),
        .enable      (progress[0]),
        .test_enable (scan_en),
        .gated_clk   (triple_clk)
      );

      always_ff @(posedge triple_clk) begin
        divisor_triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      end
    end else begin : body
      assign entry       = progress[FIRST-1];
      assign triple_used = divisor_triple;

      always_ff @(posedge pass_clk) begin
        divisor        <= divider[stage-1].divisor;
        divisor_triple <= divider[stage-1].divisor_triple;
        numerator      <= divider[stage-1].numerator;
      end
    end

    // Remainder and quotient so far
    logic work_clk;

    clock_gate work_gate (
      .clk         (clk),
      .enable      (entry | working),
      .test_enable (scan_en),
      .gated_clk   (work_clk)
    );

    if (stage == 0) begin : head_work
      always_ff @(posedge work_clk) begin
        if (entry) begin
          remainder <= entry_remainder;
          quotient  <= HELD_BITS'(sum_small);
        end else begin
          remainder <= remainder_next;
          quotient  <= quotient_next[HELD_BITS-1:0];
        end
      end
    end else begin : body_work
      always_ff @(posedge work_clk) begin
        if (entry) begin
          remainder <= divider[stage-1].remainder_next;
          quotient  <= HELD_BITS'(divider[stage-1].quotient_next);
        end else begin
          remainder <= remainder_next;
          quotient  <= quotient_next[HELD_BITS-1:0];
        end
      end
    end
  end

  // ==========================================================================
  // Reciprocal and numerator
  // ==========================================================================
  logic        operand_clk;
  logic [24:0] reciprocal;
  logic [22:0] multiplicand;

  clock_gate operand_gate (
    .clk         (clk),
    .enable      (progress[DIGITS-1]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    reciprocal   <= divider[STAGES-1].quotient_next;
    multiplicand <= divider[STAGES-1].numerator;
  end

  // ==========================================================================
  // Product, eight reciprocal bits a cycle
  // ==========================================================================
  // The product is formed over three cycles, which the pixel interval allows.
  // Each cycle adds the numerator times one reciprocal slice (bits 7:0, 15:8,
  // then 24:16) to the carry-save sum of the earlier slices, which is kept in
  // units of the slice's weight. The eight low bits of each cycle are final
  // and leave as a carry into the next cycle. The rounding half (2^23) starts
  // the sum, so the last frame holds the output from its bit 0.
  localparam int ROWS = 11;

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

  logic        slice_first;
  logic        slice_middle;
  logic        slice_last;
  logic        carry_entering;
  logic [8:0]  slice;
  logic [24:0] frame_sum;
  logic [24:0] frame_carry;
  logic        frame_carry_in;

  assign slice_first  = progress[DIGITS];
  assign slice_middle = progress[DIGITS+1];
  assign slice_last   = progress[DIGITS+2];

  assign carry_entering = frame_carry_in & ~slice_first;

  always_comb begin
    if (slice_last) begin
      slice = reciprocal[24:16];
    end else if (slice_middle) begin
      slice = {1'b0, reciprocal[15:8]};
    end else begin
      slice = {1'b0, reciprocal[7:0]};
    end
  end

  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = rows_after(level);
    logic [32:0] row [COUNT];

    if (level == 0) begin : leaves
      // Row 1 has a free bit 0, which takes the carry of the previous frame
      for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : partial_rows
        logic [32:0] shifted;
        assign shifted = slice[bit_index] ? 33'(multiplicand) << bit_index : '0;
        if (bit_index == 1) begin : carry_row
          assign row[bit_index] = shifted | 33'(carry_entering);
        end else begin : plain_row
          assign row[bit_index] = shifted;
        end
      end
      assign row[9]  = slice_first ? 33'h0_0080_0000 : 33'(frame_sum);
      assign row[10] = slice_first ? '0 : 33'(frame_carry);
    end else begin : compress
      localparam int INPUTS  = rows_after(level - 1);
      localparam int TRIPLES = INPUTS / 3;

      for (genvar adder = 0; adder < TRIPLES; adder++) begin : adders
        logic [32:0] first;
        logic [32:0] second;
        logic [32:0] third;
        logic [31:0] majority;
        assign first    = tree[level-1].row[3*adder];
        assign second   = tree[level-1].row[3*adder + 1];
        assign third    = tree[level-1].row[3*adder + 2];
        assign majority = (first[31:0] & second[31:0]) | (first[31:0] & third[31:0]) | (second[31:0] & third[31:0]);
        assign row[2*adder]     = first ^ second ^ third;
        assign row[2*adder + 1] = {majority, 1'b0};
      end

      for (genvar spare = 3*TRIPLES; spare < INPUTS; spare++) begin : passes
        assign row[spare - TRIPLES] = tree[level-1].row[spare];
      end
    end
  end

  logic [32:0] level_sum;
  logic [32:0] level_carry;
  logic        low_carry;
  logic        frame_clk;

  assign level_sum   = tree[LEVELS].row[0];
  assign level_carry = tree[LEVELS].row[1];
  assign low_carry   = 1'(({1'b0, level_sum[7:0]} + {1'b0, level_carry[7:0]}) >> 8);

  clock_gate frame_gate (
    .clk         (clk),
    .enable      (slice_first | slice_middle | slice_last),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_sum      <= level_sum[32:8];
    frame_carry    <= level_carry[32:8];
    frame_carry_in <= low_carry;
  end

  // ==========================================================================
  // Final add and limit
  // ==========================================================================
  logic [24:0] rounded;
  logic        output_clk;

  assign rounded = frame_sum + frame_carry + 25'(frame_carry_in);

  clock_gate output_gate (
    .clk         (clk),
    .enable      (progress[DIGITS+3]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    pix_data <= rounded[9:0] | {10{|rounded[24:10]}};
  end

endmodule
