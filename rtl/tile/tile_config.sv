// ============================================================================
// tile_config.sv : tile copy of the curve, shift and phases
// ============================================================================

module tile_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_write,
  input  logic [4:0]   cfg_addr,
  input  logic [7:0]   cfg_data,
  output logic [127:0] curve,
  output logic [3:0]   shift,
  output logic [1:0]   cfa_x,
  output logic [1:0]   cfa_y,
  output logic         bayer_x,
  output logic         bayer_y
);

  // ==========================================================================
  // Curve entries, addresses 0 to 15
  // ==========================================================================
  // Each entry is written through a constant slice. Yosys turns a write to a
  // variable slice into a shifted mask that Verilator evaluates as zero, so
  // the RTL as Yosys writes it back would only ever write entry 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      curve <= '0;
    end else if (cfg_write && !cfg_addr[4]) begin
      for (int entry = 0; entry < 16; entry++) begin
        if (cfg_addr[3:0] == 4'(entry)) begin
          curve[entry*8 +: 8] <= cfg_data;
        end
      end
    end
  end

  // ==========================================================================
  // Shift and phases, addresses 16 and 17
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift   <= '0;
      cfa_x   <= '0;
      cfa_y   <= '0;
      bayer_x <= 1'b0;
      bayer_y <= 1'b0;
    end else if (cfg_write) begin
      if (cfg_addr == 5'd16) begin
        shift <= cfg_data[3:0];
      end
      if (cfg_addr == 5'd17) begin
        cfa_x   <= cfg_data[1:0];
        cfa_y   <= cfg_data[3:2];
        bayer_x <= cfg_data[4];
        bayer_y <= cfg_data[5];
      end
    end
  end

endmodule
