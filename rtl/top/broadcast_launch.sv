// ============================================================================
// broadcast_launch.sv : launch register of the column and config bus
// ============================================================================

module broadcast_launch (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Column beat from the gearbox
  input  logic          beat_valid,
  input  logic          beat_first,
  input  logic          beat_last,
  input  logic [1:0]    row_phase,
  input  logic [219:0]  col_white,
  input  logic [179:0]  col_raw,

  // Tile configuration from the control unit
  input  logic          cfg_write,
  input  logic [4:0]    cfg_addr,
  input  logic [7:0]    cfg_data,

  // Bus towards the repeater banks
  output logic          bus_valid,
  output logic          bus_first,
  output logic          bus_last,
  output logic [1:0]    bus_row_phase,
  output logic [219:0]  bus_white,
  output logic [179:0]  bus_raw,
  output logic          bus_cfg_write,
  output logic [4:0]    bus_cfg_addr,
  output logic [7:0]    bus_cfg_data,
  output logic          bus_tile_rst_n
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid      <= 1'b0;
      bus_cfg_write  <= 1'b0;
      bus_tile_rst_n <= 1'b0;
    end else begin
      bus_valid      <= beat_valid;
      bus_cfg_write  <= cfg_write;
      bus_tile_rst_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    bus_cfg_addr <= cfg_addr;
    bus_cfg_data <= cfg_data;
  end

  // --------------------------------------------------------------------------
  // Column data, clocked only with a beat
  // --------------------------------------------------------------------------
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bus_first     <= beat_first;
    bus_last      <= beat_last;
    bus_row_phase <= row_phase;
    bus_white     <= col_white;
    bus_raw       <= col_raw;
  end

endmodule
