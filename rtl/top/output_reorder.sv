// ============================================================================
// output_reorder.sv : tile samples back into raster pairs
// ============================================================================

module output_reorder (
  input  logic               clk,
  input  logic               rst_n,

  // Tile outputs
  input  logic [7:0]         pix_valid,
  input  logic [7:0][9:0]    pix_data,

  // Pair towards the FIFO
  output logic               pair_valid,
  output logic [19:0]        pair_data,

  // Pixels in the tiles
  input  logic               claim,
  output logic               tiles_idle
);

  logic              capture_ok;
  logic [7:0]        hold_valid;
  logic [7:0][9:0]   hold_data;
  logic [1:0]        pair_index;
  logic [7:0]        pair_taken;
  logic [6:0]        in_flight;

  // A tile still answers for one cycle after the core reset starts, before
  // its own pipelined reset arrives, so that cycle's samples are dropped.
  always_ff @(posedge clk) begin
    capture_ok <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Sample holding, one per tile
  // --------------------------------------------------------------------------
  always_comb begin
    pair_valid = 1'b0;
    pair_data  = '0;
    pair_taken = '0;
    for (int j = 0; j < 4; j++) begin
      if (pair_index == 2'(j) && hold_valid[2 * j] && hold_valid[2 * j + 1]) begin
        pair_valid             = 1'b1;
        pair_data              = {hold_data[2 * j + 1], hold_data[2 * j]};
        pair_taken[2 * j]     = 1'b1;
        pair_taken[2 * j + 1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
      pair_index <= '0;
    end else begin
      hold_valid <= (hold_valid & ~pair_taken) | (pix_valid & {8{capture_ok}});
      if (pair_valid) begin
        pair_index <= pair_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (pix_valid[k]) begin
        hold_data[k] <= pix_data[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pairs launched and not yet back from the tiles
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (claim && !pair_valid) begin
      in_flight <= in_flight + 7'd1;
    end else if (!claim && pair_valid) begin
      in_flight <= in_flight - 7'd1;
    end
  end

  assign tiles_idle = in_flight == 7'd0;

endmodule
