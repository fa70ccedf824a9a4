// ============================================================================
// tile_datapath.sv : candidate lanes, group sums and normalization
// ============================================================================

module tile_datapath #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [127:0]        curve,
  input  logic [3:0]          shift,
  input  logic                grp_valid,
  input  logic                grp_first,
  input  logic                grp_last,
  input  logic [LANES-1:0]    slot_used,
  input  logic [89:0]         tgt_white,
  input  logic [LANES*90-1:0] cand_white,
  input  logic [LANES*10-1:0] cand_raw,
  input  logic [9:0]          fallback_raw,
  output logic                pix_valid,
  output logic [9:0]          pix_data
);

  // ==========================================================================
  // Group flags along the lane stages
  // ==========================================================================
  // Index 0 is the difference stage and index 4 the product stage.
  logic [4:0] stage_valid;
  logic [4:0] stage_first;
  logic [4:0] stage_last;
  logic       sums_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
      sums_valid  <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:0], grp_valid};
      stage_first <= {stage_first[3:0], grp_valid & grp_first};
      stage_last  <= {stage_last[3:0], grp_valid & grp_last};
      sums_valid  <= stage_last[4];
    end
  end

  // ==========================================================================
  // Candidate lanes
  // ==========================================================================
  logic [LANES*8-1:0]  weights;
  logic [LANES*18-1:0] products;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    candidate_lane candidate (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .curve           (curve),
      .shift           (shift),
      .group_valid     (grp_valid),
      .partial_valid   (stage_valid[3]),
      .slot_used       (slot_used[lane]),
      .target_patch    (tgt_white),
      .candidate_patch (cand_white[lane*90 +: 90]),
      .candidate_raw   (cand_raw[lane*10 +: 10]),
      .weight          (weights[lane*8 +: 8]),
      .product         (products[lane*18 +: 18])
    );
  end

  // ==========================================================================
  // Group accumulation
  // ==========================================================================
  logic [12:0] weight_sum;
  logic [22:0] color_sum;

  group_accumulate #(
    .LANES (LANES)
  ) accumulate (
    .clk         (clk),
    .scan_en     (scan_en),
    .group_valid (stage_valid[4]),
    .group_first (stage_first[4]),
    .weights     (weights),
    .products    (products),
    .weight_sum  (weight_sum),
    .color_sum   (color_sum)
  );

  // ==========================================================================
  // Fallback sample
  // ==========================================================================
  // The sample arrives with the last group and is needed six cycles later,
  // when the sums are final. The next pixel's sample can arrive three cycles
  // after it, so it is handed on once, in the weight stage.
  logic       fallback_early_clk;
  logic       fallback_late_clk;
  logic [9:0] fallback_early;
  logic [9:0] fallback_late;

  clock_gate fallback_early_gate (
    .clk         (clk),
    .enable      (grp_valid & grp_last),
    .test_enable (scan_en),
    .gated_clk   (fallback_early_clk)
  );

  always_ff @(posedge fallback_early_clk) begin
    fallback_early <= fallback_raw;
  end

  clock_gate fallback_late_gate (
    .clk         (clk),
    .enable      (stage_last[2]),
    .test_enable (scan_en),
    .gated_clk   (fallback_late_clk)
  );

  always_ff @(posedge fallback_late_clk) begin
    fallback_late <= fallback_early;
  end

  // ==========================================================================
  // Normalization
  // ==========================================================================
  tile_normalize #(
    .LANES (LANES)
  ) normalize (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sums_valid   (sums_valid),
    .weight_sum   (weight_sum),
    .color_sum    (color_sum),
    .fallback_raw (fallback_late),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data)
  );

endmodule
