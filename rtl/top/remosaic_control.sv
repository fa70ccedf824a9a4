// ============================================================================
// remosaic_control.sv : register port, replay, BIST and resets
// ============================================================================

module remosaic_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        bist_mode,

  // Core reset and configuration
  output logic        core_rst_n,
  output logic        ctrl_enable,
  output logic [6:0]  ctrl_width_groups,
  output logic [12:0] ctrl_height,
  output logic [5:0]  ctrl_phase,
  output logic [1:0]  ctrl_stripe,

  // Stream status
  input  logic        frame_start,
  input  logic        frame_done,
  input  logic        frame_busy,
  input  logic        err_tlast,
  input  logic        err_tuser,
  input  logic        err_sof,
  input  logic        tiles_idle,
  output logic        stream_stop,

  // Tile configuration bus
  output logic        cfg_write,
  output logic [4:0]  cfg_addr,
  output logic [7:0]  cfg_data,

  // Line buffer BIST
  output logic        bist_owns_ram,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_wbit,
  input  logic [9:0]  bist_rd_all0,
  input  logic [9:0]  bist_rd_all1,
  output logic        bist_done,
  output logic        bist_fail
);

  logic         port_rst_n;
  logic         request;
  logic         request_we;
  logic [7:0]   request_addr;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  read_data;
  logic [3:0]   committed_shift;
  logic [127:0] committed_curve;
  logic         commit_pending;
  logic         replay_busy;
  logic         replay_done;
  logic [9:0]   bist_map;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n)
  );

  // --------------------------------------------------------------------------
  // Register port crossing
  // --------------------------------------------------------------------------
  // Signals between reg_clk and clk:
  //   request        reg_clk to clk, sync_cell in reg_file
  //   acknowledge    clk to reg_clk, sync_cell in reg_bridge
  //   request_we, request_addr, request_wdata
  //                  reg_clk to clk, unsynchronized. They are loaded when a
  //                  request is launched and stay unchanged until its
  //                  acknowledge returns. The clk side loads them on the
  //                  synchronized request.
  //   read_data      clk to reg_clk, unsynchronized. It is loaded when an
  //                  access is performed, before the acknowledge rises, and
  //                  changes only at the next access. The reg_clk side loads
  //                  it on the synchronized acknowledge.
  // bist_mode, rst_n and reg_rst_n enter through their own sync_cell.
  reg_bridge u_reg_bridge (
    .reg_clk       (reg_clk),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_ack       (reg_ack),
    .request       (request),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .read_data     (read_data)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------
  reg_file u_reg_file (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .request           (request),
    .request_we        (request_we),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .read_data         (read_data),
    .ctrl_enable       (ctrl_enable),
    .ctrl_width_groups (ctrl_width_groups),
    .ctrl_height       (ctrl_height),
    .ctrl_phase        (ctrl_phase),
    .ctrl_stripe       (ctrl_stripe),
    .committed_shift   (committed_shift),
    .committed_curve   (committed_curve),
    .commit_pending    (commit_pending),
    .replay_busy       (replay_busy),
    .replay_done       (replay_done),
    .frame_done        (frame_done),
    .frame_busy        (frame_busy),
    .err_tlast         (err_tlast),
    .err_tuser         (err_tuser),
    .err_sof           (err_sof),
    .stream_stop       (stream_stop),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_map          (bist_map)
  );

  // --------------------------------------------------------------------------
  // Tile configuration replay
  // --------------------------------------------------------------------------
  cfg_replay u_cfg_replay (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .frame_start     (frame_start),
    .tiles_idle      (tiles_idle),
    .commit_pending  (commit_pending),
    .phase           (ctrl_phase),
    .committed_shift (committed_shift),
    .committed_curve (committed_curve),
    .replay_busy     (replay_busy),
    .replay_done     (replay_done),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data)
  );

  // --------------------------------------------------------------------------
  // Line buffer BIST
  // --------------------------------------------------------------------------
  march_bist u_march_bist (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .bist_mode     (bist_mode),
    .bist_owns_ram (bist_owns_ram),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_rd_all0  (bist_rd_all0),
    .bist_rd_all1  (bist_rd_all1),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_map      (bist_map)
  );

  // The stream stays stopped from the BIST start until a core reset
  assign stream_stop = bist_owns_ram;

endmodule
