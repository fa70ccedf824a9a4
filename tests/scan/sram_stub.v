// ============================================================================
// sram_stub.v : line buffer SRAM ports for the shift simulation
// ============================================================================
// No SRAM is in a chain, so its read word is left unknown while shifting

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [127:0] wd_in;
  input          clk;
  input          ce_in;

  assign rd_out = 128'bx;
endmodule
