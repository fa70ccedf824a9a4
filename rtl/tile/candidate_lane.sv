// ============================================================================
// candidate_lane.sv : patch distance, weight and product of one slot
// ============================================================================

module candidate_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] curve,
  input  logic [3:0]   shift,
  input  logic         group_valid,
  input  logic         partial_valid,
  input  logic         slot_used,
  input  logic [89:0]  target_patch,
  input  logic [89:0]  candidate_patch,
  input  logic [9:0]   candidate_raw,
  output logic [7:0]   weight,
  output logic [17:0]  product
);

  // ==========================================================================
  // Slot occupancy
  // ==========================================================================
  // Each bank below is clocked only while it carries a used slot. The product
  // stage is clocked on every group instead and writes zeros for an empty
  // slot, so the accumulator sees no stale product.
  logic slot_live;
  logic live_difference;
  logic live_distance;
  logic live_weight;
  logic live_partial;

  assign slot_live = group_valid & slot_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_difference <= 1'b0;
      live_distance   <= 1'b0;
      live_weight     <= 1'b0;
      live_partial    <= 1'b0;
    end else begin
      live_difference <= slot_live;
      live_distance   <= live_difference;
      live_weight     <= live_distance;
      live_partial    <= live_weight;
    end
  end

  // ==========================================================================
  // Stage 1: absolute differences, first carry-save level
  // ==========================================================================
  // The nine differences leave as three sum and carry pairs of one full-adder
  // level, which shortens the distance stage and its register.
  logic       difference_clk;
  logic [9:0] difference [9];
  logic [9:0] partial_sum_next [3];
  logic [9:0] partial_carry_next [3];
  logic [9:0] partial_sum [3];
  logic [9:0] partial_carry [3];
  logic [9:0] raw_difference;

  // End-around carry: target + ~candidate, plus its own carry out, is the
  // difference when the target is larger and its complement otherwise. One
  // prefix network gives both.
  always_comb begin
    for (int sample = 0; sample < 9; sample++) begin
      logic [9:0] generate_bit;
      logic [9:0] propagate_bit;
      logic [9:0] group_generate;
      logic [9:0] group_propagate;
      logic [9:0] carry;
      logic       larger;
      generate_bit    = target_patch[sample*10 +: 10] & ~candidate_patch[sample*10 +: 10];
      propagate_bit   = target_patch[sample*10 +: 10] ^ ~candidate_patch[sample*10 +: 10];
      group_generate  = generate_bit;
      group_propagate = propagate_bit;
      for (int span = 1; span < 10; span = span * 2) begin
        for (int position = 9; position >= span; position--) begin
          group_generate[position]  = group_generate[position] | (group_propagate[position] & group_generate[position - span]);
          group_propagate[position] = group_propagate[position] & group_propagate[position - span];
        end
      end
      larger = group_generate[9];
      carry  = {group_generate[8:0] | (group_propagate[8:0] & {9{larger}}), larger};
      difference[sample] = propagate_bit ^ carry ^ {10{~larger}};
    end
  end

  always_comb begin
    for (int triple = 0; triple < 3; triple++) begin
      logic [9:0] first;
      logic [9:0] second;
      logic [9:0] third;
      first  = difference[3*triple];
      second = difference[3*triple + 1];
      third  = difference[3*triple + 2];
      partial_sum_next[triple]   = first ^ second ^ third;
      partial_carry_next[triple] = (first & second) | (first & third) | (second & third);
    end
  end

  clock_gate difference_gate (
    .clk         (clk),
    .enable      (slot_live),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    partial_sum    <= partial_sum_next;
    partial_carry  <= partial_carry_next;
    raw_difference <= candidate_raw;
  end

  // ==========================================================================
  // Stage 2: patch distance
  // ==========================================================================
  logic        distance_clk;
  logic [13:0] distance;
  logic [9:0]  raw_distance;
  logic [13:0] difference_total;

  always_comb begin
    difference_total = '0;
    for (int triple = 0; triple < 3; triple++) begin
      difference_total = difference_total + 14'(partial_sum[triple]) + {3'b000, partial_carry[triple], 1'b0};
    end
  end

  clock_gate distance_gate (
    .clk         (clk),
    .enable      (live_difference),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    distance     <= difference_total;
    raw_distance <= raw_difference;
  end

  // ==========================================================================
  // Stage 3: curve lookup
  // ==========================================================================
  logic        weight_clk;
  logic [7:0]  weight_looked_up;
  logic [9:0]  raw_weight;
  logic [13:0] distance_shifted;
  logic [3:0]  curve_index;

  assign distance_shifted = distance >> shift;
  assign curve_index      = (|distance_shifted[13:4]) ? 4'd15 : distance_shifted[3:0];

  clock_gate weight_gate (
    .clk         (clk),
    .enable      (live_distance),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_looked_up <= curve[curve_index*8 +: 8];
    raw_weight       <= raw_distance;
  end

  // ==========================================================================
  // Stage 4: partial products of the weight nibbles
  // ==========================================================================
  logic        partial_clk;
  logic [13:0] low_product;
  logic [13:0] high_product;
  logic [7:0]  weight_partial;

  clock_gate partial_gate (
    .clk         (clk),
    .enable      (live_weight),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    low_product    <= weight_looked_up[3:0] * raw_weight;
    high_product   <= weight_looked_up[7:4] * raw_weight;
    weight_partial <= weight_looked_up;
  end

  // ==========================================================================
  // Stage 5: product
  // ==========================================================================
  logic product_clk;

  clock_gate product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    weight  <= weight_partial & {8{live_partial}};
    product <= ({high_product, 4'b0000} + 18'(low_product)) & {18{live_partial}};
  end

endmodule
