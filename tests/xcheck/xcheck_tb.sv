// ============================================================================
// xcheck_tb.sv : four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam int WIDTH_GROUPS = 2;
  localparam int WIDTH        = 24 * WIDTH_GROUPS;
  localparam int HEIGHT       = 16;
  localparam int BEATS        = WIDTH / 2 * HEIGHT;

  logic        clk;
  logic        rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  logic        m_axis_tready;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  wire  [31:0] reg_rdata;
  wire         reg_ack;
  logic        bist_mode;
  wire  [15:0] scan_out;
  wire         bist_done;
  wire         bist_fail;

  bit          checking;
  int          unknowns;
  int          output_beats;
  int          seed;

  remosaic_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_ack       (reg_ack),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .bist_mode     (bist_mode),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    if (checking) begin
      check("s_axis_tready", s_axis_tready);
      check("m_axis_tvalid", m_axis_tvalid);
      check("m_axis_tuser",  m_axis_tuser);
      check("m_axis_tlast",  m_axis_tlast);
      check("reg_ack",       reg_ack);
      check("bist_done",     bist_done);
      check("bist_fail",     bist_fail);
    end
  end

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      output_beats++;
    end
  end

  task automatic check(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknowns < 10) begin
        $display("xcheck: %s is %b at %0t ps", name, value, $time);
      end
      unknowns++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  task automatic register_access(input bit write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int wait_cycles;
    @(posedge reg_clk);
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < 200);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("xcheck: no reg_ack for address %02h", address);
    end
    reg_req <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles < 200);
  endtask

  // --------------------------------------------------------------------------
  // Input stream
  // --------------------------------------------------------------------------
  // Random pixels with random gaps, TUSER on the first beat and TLAST at the
  // end of each line
  task automatic send_frame();
    int beat;
    beat = 0;
    while (beat < BEATS) begin
      @(posedge clk);
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        beat++;
      end
      if (beat < BEATS && (!s_axis_tvalid || s_axis_tready === 1'b1)) begin
        s_axis_tvalid <= ($random(seed) & 3) != 0;
        s_axis_tdata  <= {6'd0, 10'($random(seed)), 6'd0, 10'($random(seed))};
        s_axis_tuser  <= beat == 0;
        s_axis_tlast  <= beat % (WIDTH / 2) == WIDTH / 2 - 1;
      end
      if (beat == BEATS) begin
        s_axis_tvalid <= 1'b0;
      end
    end
  endtask

  always @(posedge clk) begin
    m_axis_tready <= ($random(seed) % 4) != 0;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] read_data;
    seed          = 1;
    checking      = 1'b0;
    unknowns      = 0;
    output_beats  = 0;
    rst_n         = 1'b0;
    reg_rst_n     = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    reg_req       = 1'b0;
    reg_we        = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    bist_mode     = 1'b0;

    // Both resets, checked from 20 clk and 4 reg_clk cycles on
    #20;
    checking = 1'b1;
    #80;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    // Configuration
    register_access(1'b0, 8'h00, 32'd0, read_data);
    $display("xcheck: ID reads %08h", read_data);
    register_access(1'b1, 8'h02, WIDTH_GROUPS, read_data);
    register_access(1'b1, 8'h03, HEIGHT, read_data);
    register_access(1'b1, 8'h01, 32'd1, read_data);

    // One frame, with a register port reset in the middle of it
    fork
      send_frame();
      begin
        repeat (200) @(posedge clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    repeat (3000) @(posedge clk);
    $display("xcheck: %0d of %0d output beats after one frame", output_beats, BEATS);

    // BIST, then the core reset that it requires
    @(negedge clk);
    bist_mode = 1'b1;
    fork
      begin
        wait (bist_done === 1'b1);
      end
      begin
        repeat (20000) @(posedge clk);
      end
    join_any
    disable fork;
    $display("xcheck: bist_done %b, bist_fail %b", bist_done, bist_fail);
    @(negedge clk);
    bist_mode = 1'b0;
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);

    if (unknowns == 0) begin
      $display("xcheck: PASS no unknown control output");
    end else begin
      $display("xcheck: FAIL %0d unknown control output samples", unknowns);
    end
    $finish;
  end

endmodule
