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
  logic [1:0] launch_delay;
  logic       launch;
  logic       complete;
  logic       request_clk;
  logic       read_clk;

  // Acknowledge synchronizer
  sync_cell u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Handshake control
  // A register port reset can withdraw a request that the clk side performs
  // in the same moment, and its acknowledge may arrive just after the next
  // launch. The acknowledge is ignored in the first two cycles after a
  // launch, because a real one needs at least three. This holds while clk
  // runs more than twice as fast as reg_clk.
  assign launch   = reg_req & ~request & ~reg_ack & ~acknowledge_sync;
  assign complete = request & acknowledge_sync & ~|launch_delay;

  // A request that the host drops early, as it enters reset, completes
  // without reg_ack
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      launch_delay <= 2'd0;
      request      <= 1'b0;
      reg_ack      <= 1'b0;
    end else begin
      launch_delay <= {launch_delay[0], launch};
      request      <= launch | (request & ~complete);
      reg_ack      <= reg_req & (complete | reg_ack);
    end
  end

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
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= read_data;
  end

endmodule
