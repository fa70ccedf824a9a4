// ============================================================================
// reg_bridge.sv : register port handshake, reg_clk side
// ============================================================================

module reg_bridge (
  input  logic        reg_clk,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // Towards the clk domain
  output logic        request,
  output logic        request_we,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic       acknowledge_sync;
  logic       launch;
  logic       arrive;
  logic       acknowledged;
  logic       request_clk;
  logic       read_clk;

  // Acknowledge synchronizer
  sync_cell u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Handshake control
  // After a reset or an early drop of reg_req, the clk side can still
  // perform the withdrawn request, but its acknowledge falls within four clk
  // cycles, before the next reg_clk edge. It is therefore never taken for the
  // next request while clk runs more than four times as fast as reg_clk.
  assign launch = reg_req & ~request & ~acknowledge_sync;
  assign arrive = request & reg_req & acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request      <= 1'b0;
      acknowledged <= 1'b0;
    end else begin
      request      <= launch | (request & reg_req);
      acknowledged <= arrive;
    end
  end

  // reg_ack follows the synchronizer directly, so it falls within the
  // synchronizer latency when the core enters reset
  assign reg_ack = acknowledged & acknowledge_sync;

  // Request fields, held while the request is pending
  clock_gate u_request_gate (
    .clk         (reg_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_we    <= reg_we;
    request_addr  <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // Read data, taken as the acknowledge arrives
  clock_gate u_read_gate (
    .clk         (reg_clk),
    .enable      (arrive & ~acknowledged),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= read_data;
  end

endmodule
