// ============================================================================
// icg_cells.v : behavioural models of the ASAP7 clock gates
// ============================================================================
// Cell models built from the Liberty files leave the clock gates out, so the
// shift simulation takes these. The enable latch is open while CLK is low.

`define ICG_MODEL(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input  ENA, SE, CLK; \
  reg    enable_latch; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`define ICG_SIZES(vt) \
  `ICG_MODEL(ICGx1_ASAP7_75t_``vt) \
  `ICG_MODEL(ICGx2_ASAP7_75t_``vt) \
  `ICG_MODEL(ICGx2p67DC_ASAP7_75t_``vt) \
  `ICG_MODEL(ICGx3_ASAP7_75t_``vt) \
  `ICG_MODEL(ICGx4DC_ASAP7_75t_``vt) \
  `ICG_MODEL(ICGx4_ASAP7_75t_``vt) \
  `ICG_MODEL(ICGx5_ASAP7_75t_``vt) \
  `ICG_MODEL(ICGx5p33DC_ASAP7_75t_``vt) \
  `ICG_MODEL(ICGx6p67DC_ASAP7_75t_``vt) \
  `ICG_MODEL(ICGx8DC_ASAP7_75t_``vt)

`ICG_SIZES(L)
`ICG_SIZES(R)
`ICG_SIZES(SL)
