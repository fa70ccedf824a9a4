// ============================================================================
// reset_sync.sv : core and register port reset synchronizers
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic reg_clk,
  input  logic reg_rst_n,
  output logic core_rst_n,
  output logic port_rst_n
);

  logic core_rst_n_sync;

  // Core reset
  sync_cell u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  // The pin drives the core reset directly in test mode, so scan controls it
  assign core_rst_n = test_mode ? rst_n : core_rst_n_sync;

  // Register port reset
  sync_cell u_port_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (port_rst_n)
  );

endmodule
