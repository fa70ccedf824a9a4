// ============================================================================
// reg_host.sv : register port host for the remosaic testbench
// ============================================================================

module reg_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_ack
);

  localparam int ACK_TIMEOUT = 4000;

  int          errors           = 0;
  int          accesses         = 0;
  real         clk_period_ns    = 1.0;
  real         reg_period_ns    = 5.0;
  real         worst_latency_ns = 0.0;
  bit          busy             = 1'b0;
  bit          claimed          = 1'b0;
  int          core_resets      = 0;
  real         ack_rise_ns      = 0.0;
  real         skew_ns          = 0.5;
  int unsigned scramble         = 32'h6d2b_79f5;

  initial begin
    reg_req  = 1'b0;
    reg_we   = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'h0;
  end

  function automatic int unsigned next_scramble();
    scramble ^= scramble << 13;
    scramble ^= scramble >> 17;
    scramble ^= scramble << 5;
    return scramble;
  endfunction

  function automatic void report(string message);
    errors++;
    $display("ERROR register port: %s (at %0.3f ns)", message, $realtime);
  endfunction

  // ---------------------------------------------------------------------------
  // Acknowledge monitor
  // ---------------------------------------------------------------------------
  always @(posedge reg_ack) ack_rise_ns = $realtime;

  logic ack_before  = 1'b0;
  int   reset_edges = 0;

  // Judged only once the first register-port reset has acted, since the
  // port's flops start at any value (spec: low from the fourth edge)
  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0 && reset_edges < 4)
      reset_edges++;
    if (reset_edges >= 4 && reg_ack === 1'b1 && ack_before !== 1'b1 && !busy)
      report("reg_ack rose with no request pending");
    ack_before <= reg_ack;
  end

  // ---------------------------------------------------------------------------
  // Four-phase access
  // ---------------------------------------------------------------------------
  // The fields are scrambled once reg_ack is seen, because the host only has
  // to hold them until then. Outputs change skew_ns after the edge, clear of
  // the flops that sample them.
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, input bit bounded);
    real         start_ns;
    real         latency_ns;
    real         bound_ns;
    int          waited;
    int          resets_before;
    int unsigned junk;

    // One access at a time, whichever process asks
    while (claimed)
      @(posedge reg_clk);
    claimed = 1'b1;

    @(posedge reg_clk);
    #(skew_ns);
    resets_before = core_resets;
    busy      = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    start_ns  = $realtime;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);

    if (reg_ack !== 1'b1) begin
      report($sformatf("no reg_ack for %s of 0x%02h", write ? "write" : "read", addr));
      reg_req = 1'b0;
      busy    = 1'b0;
      claimed = 1'b0;
      rdata   = 'x;
      return;
    end

    rdata      = reg_rdata;
    latency_ns = ack_rise_ns - start_ns;
    bound_ns   = 14.0 * clk_period_ns + 4.0 * reg_period_ns;
    if (latency_ns < 0.0)
      report($sformatf("reg_ack was high before the request to 0x%02h", addr));
    // A request held through a core reset waits for the reset to end
    if (bounded && core_resets == resets_before) begin
      if (latency_ns > bound_ns + 0.001)
        report($sformatf("access to 0x%02h took %0.3f ns, limit %0.3f ns", addr, latency_ns, bound_ns));
      if (latency_ns > worst_latency_ns)
        worst_latency_ns = latency_ns;
    end

    #(skew_ns);
    junk      = next_scramble();
    reg_req   = 1'b0;
    reg_we    = junk[31];
    reg_addr  = junk[7:0];
    reg_wdata = next_scramble();

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (!write && reg_ack === 1'b1 && reg_rdata !== rdata)
        report($sformatf("reg_rdata of 0x%02h changed from 0x%08h to 0x%08h while reg_ack was high",
                         addr, rdata, reg_rdata));
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);

    if (reg_ack !== 1'b0)
      report($sformatf("reg_ack stayed high after the request to 0x%02h was dropped", addr));
    busy    = 1'b0;
    claimed = 1'b0;
    accesses++;
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data, input bit bounded = 1'b1);
    logic [31:0] unused;
    access(1'b1, addr, data, unused, bounded);
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] data, input bit bounded = 1'b1);
    access(1'b0, addr, 32'h0, data, bounded);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, addr, 32'h0, value, 1'b1);
    if (value !== expected)
      report($sformatf("%s: read 0x%02h gave 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  // Check only the bits under mask
  task automatic expect_bits(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] value;
    access(1'b0, addr, 32'h0, value, 1'b1);
    if ((value & mask) !== (expected & mask))
      report($sformatf("%s: read 0x%02h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                       what, addr, value, expected, mask));
  endtask

endmodule
