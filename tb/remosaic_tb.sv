// ============================================================================
// remosaic_tb.sv : self-checking top-level testbench of remosaic_top
// ============================================================================

module remosaic_tb;

  localparam int  SAMPLES       = 131072;
  localparam int  FRAMES        = 8;
  localparam int  CONFIG_WORDS  = 1 + 24 * FRAMES;
  localparam real REG_PERIOD_NS = 5.0;

  // Register map
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CONTROL     = 8'h01;
  localparam logic [7:0] ADDR_WIDTH       = 8'h02;
  localparam logic [7:0] ADDR_HEIGHT      = 8'h03;
  localparam logic [7:0] ADDR_PHASE       = 8'h04;
  localparam logic [7:0] ADDR_SHIFT       = 8'h05;
  localparam logic [7:0] ADDR_COMMIT      = 8'h06;
  localparam logic [7:0] ADDR_STATUS      = 8'h07;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h08;
  localparam logic [7:0] ADDR_BIST_MAP    = 8'h09;
  localparam logic [7:0] ADDR_STRIPE      = 8'h0a;
  localparam logic [7:0] ADDR_CURVE       = 8'h10;

  localparam logic [31:0] ID_VALUE    = 32'h524D_5301;
  localparam logic [31:0] BUSY        = 32'h0000_0001;
  localparam logic [31:0] BIST_DONE   = 32'h0000_0002;
  localparam logic [31:0] BIST_FAIL   = 32'h0000_0004;
  localparam logic [31:0] STOPPED     = 32'h0000_0008;
  localparam logic [31:0] ERR_TLAST   = 32'h0000_0100;
  localparam logic [31:0] ERR_TUSER   = 32'h0000_0200;
  localparam logic [31:0] ERR_SOF     = 32'h0000_0400;
  localparam logic [31:0] STATUS_BITS = 32'h0000_070F;

  localparam int RESET_CURVE [16] = '{255, 180, 128, 90, 64, 45, 32, 23, 16, 11, 8, 6, 4, 3, 2, 0};
  localparam int RESET_SHIFT      = 6;

  // Flag word of a case frame
  localparam int MEASURE       = 1 << 0;
  localparam int INPUT_GAPS    = 1 << 1;
  localparam int OUTPUT_STALLS = 1 << 2;
  localparam int FLUSH_HOLD    = 1 << 3;
  localparam int REGISTERS     = 1 << 4;
  localparam int RESETS        = 1 << 5;
  localparam int BIST_FIRST    = 1 << 6;
  localparam int LATE_CURVE    = 1 << 7;
  localparam int INJECT_TLAST  = 1 << 8;
  localparam int INJECT_TUSER  = 1 << 9;
  localparam int INJECT_SOF    = 1 << 10;
  localparam int BACK_TO_BACK  = 1 << 11;

  localparam int INJECT_NONE       = 0;
  localparam int INJECT_FLIP_TLAST = 1;
  localparam int INJECT_SET_TUSER  = 2;
  localparam int INJECT_BOTH       = 3;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  real   clk_period_ns = 0.943;
  logic  clk           = 1'b0;
  logic  reg_clk       = 1'b0;
  logic  rst_n         = 1'b0;
  logic  reg_rst_n     = 1'b0;
  string test_name     = "";

  initial begin
    real high_ns;
    real low_ns;

    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.943;
    high_ns = real'($rtoi(clk_period_ns * 500.0)) / 1000.0;
    low_ns  = clk_period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The register clock starts at an odd offset, so its edges drift against clk
  initial begin
    #1.37;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // ---------------------------------------------------------------------------
  // Design and agents
  // ---------------------------------------------------------------------------
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        bist_mode = 1'b0;
  logic        bist_done;
  logic        bist_fail;
  logic [15:0] scan_out;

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
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  axis_source #(.SAMPLES(SAMPLES)) source (
    .clk           (clk),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready)
  );

  axis_sink #(.SAMPLES(SAMPLES), .FRAMES(FRAMES)) sink (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  reg_host host (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack)
  );

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------
  int errors = 0;

  function automatic void report(string message);
    errors++;
    $display("ERROR %s: %s (%0.3f ns)", test_name, message, $realtime);
  endfunction

  function automatic int total_errors();
    return errors + source.errors + sink.errors + sink.mismatches + host.errors;
  endfunction

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------
  logic [31:0] config_words [0:CONFIG_WORDS-1];

  int frames = 0;
  int frame_width  [FRAMES];
  int frame_height [FRAMES];
  int frame_phase  [FRAMES];
  int frame_shift  [FRAMES];
  int frame_curve  [FRAMES][16];
  int frame_commit [FRAMES];
  int frame_flags  [FRAMES];
  int frame_stripe [FRAMES];
  int frame_late   [FRAMES];
  int frame_base   [FRAMES];
  int frame_beats  [FRAMES];
  int used_shift   [FRAMES];
  int used_curve   [FRAMES][16];
  int samples_total  = 0;
  int expected_total = 0;
  int case_flags     = 0;

  function automatic logic [7:0] curve_address(int entry);
    return ADDR_CURVE + 8'(entry);
  endfunction

  function automatic int word(int frame, int index);
    return int'(config_words[1 + 24 * frame + index]);
  endfunction

  task automatic load_case();
    string path;
    int    shift;
    int    curve [16];

    path = {"tests/cases/", test_name};
    for (int index = 0; index < CONFIG_WORDS; index++)
      config_words[index] = 32'hffff_ffff;
    for (int index = 0; index < SAMPLES; index++) begin
      source.samples[index] = 16'hffff;
      sink.expected[index]  = 16'hffff;
    end
    $readmemh({path, ".cfg.hex"}, config_words);
    $readmemh({path, ".in.hex"}, source.samples);
    $readmemh({path, ".exp.hex"}, sink.expected);

    frames = int'(config_words[0]);
    if (config_words[0] === 32'hffff_ffff || frames < 1 || frames > FRAMES) begin
      report($sformatf("%s.cfg.hex is missing or holds %0d frames", path, frames));
      frames = 0;
      return;
    end

    shift = RESET_SHIFT;
    curve = RESET_CURVE;
    samples_total  = 0;
    expected_total = 0;
    for (int frame = 0; frame < frames; frame++) begin
      frame_width[frame]  = 24 * word(frame, 0);
      frame_height[frame] = word(frame, 1);
      frame_phase[frame]  = word(frame, 2);
      frame_shift[frame]  = word(frame, 3);
      for (int entry = 0; entry < 16; entry++)
        frame_curve[frame][entry] = word(frame, 4 + entry);
      frame_commit[frame] = word(frame, 20);
      frame_flags[frame]  = word(frame, 21);
      frame_stripe[frame] = word(frame, 22);
      frame_late[frame]   = word(frame, 23);
      frame_base[frame]   = samples_total;
      frame_beats[frame]  = frame_width[frame] * frame_height[frame] / 2;
      if (frame_commit[frame] != 0) begin
        shift = frame_shift[frame];
        curve = frame_curve[frame];
      end
      case_flags |= frame_flags[frame];
      used_shift[frame] = shift;
      used_curve[frame] = curve;
      samples_total += frame_width[frame] * frame_height[frame];
      sink.plan(frame, frame_width[frame], frame_height[frame], expected_total,
                (frame_flags[frame] & INPUT_GAPS) == 0, frame_stripe[frame]);
      expected_total += sink.kept_width(frame_width[frame], frame_stripe[frame]) * frame_height[frame];
      $display("case %s frame %0d: W %0d H %0d PHASE 0x%02h STRIPE %0d SHIFT %0d commit %0d flags 0x%08h",
               test_name, frame, frame_width[frame], frame_height[frame], frame_phase[frame], frame_stripe[frame],
               frame_shift[frame], frame_commit[frame], frame_flags[frame]);
      if (frame_width[frame] < 48 || frame_width[frame] > 1536 || frame_height[frame] < 16 ||
          frame_height[frame] > 8191 || frame_stripe[frame] > 3)
        report($sformatf("frame %0d geometry out of range", frame));
      if ((frame_flags[frame] & LATE_CURVE) != 0 && (frame + 1 >= frames || word(frame + 1, 20) == 0))
        report($sformatf("frame %0d writes the next frame's curve late, but no next frame commits one", frame));
    end

    if (samples_total >= SAMPLES) begin
      report($sformatf("case holds %0d samples, the bench %0d", samples_total, SAMPLES));
      frames = 0;
      return;
    end
    for (int index = 0; index < samples_total; index++) begin
      if (source.samples[index] > 16'h03ff) begin
        report($sformatf("%s.in.hex ends before sample %0d of %0d", path, index, samples_total));
        frames = 0;
        return;
      end
    end
    for (int index = 0; index < expected_total; index++) begin
      if (sink.expected[index] > 16'h03ff) begin
        report($sformatf("%s.exp.hex ends before sample %0d of %0d", path, index, expected_total));
        frames = 0;
        return;
      end
    end
    if (source.samples[samples_total] !== 16'hffff)
      report($sformatf("%s.in.hex holds more than %0d samples", path, samples_total));
    if (sink.expected[expected_total] !== 16'hffff)
      report($sformatf("%s.exp.hex holds more than %0d samples", path, expected_total));
  endtask

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------
  bit     x_check       = 1'b0;
  bit     input_closed  = 1'b0;
  string  input_reason  = "";
  bit     output_closed = 1'b0;
  bit     bist_allowed  = 1'b0;
  int     core_reset_edges = 0;
  int     reg_core_edges   = 0;
  int     reg_reset_edges  = 0;
  longint cycle            = 0;

  // Input flow during a register-port reset
  bit     flow_watch      = 1'b0;
  int     flow_limit      = 0;
  int     flow_blocked    = 0;
  int     flow_worst      = 0;
  longint flow_accepted   = 0;

  always @(posedge clk) begin
    cycle++;
    core_reset_edges = (rst_n === 1'b0) ? core_reset_edges + 1 : 0;

    // The reset acts from the third edge, and the ports are low from that edge
    if (core_reset_edges > 2) begin
      if (s_axis_tready !== 1'b0)
        report("s_axis_tready is not low in core reset");
      if (m_axis_tvalid !== 1'b0)
        report("m_axis_tvalid is not low in core reset");
    end
    if (input_closed && s_axis_tready !== 1'b0)
      report($sformatf("s_axis_tready is high while %s", input_reason));
    if (output_closed && m_axis_tvalid !== 1'b0)
      report("m_axis_tvalid is high while the stream must be stopped");
    if (x_check && $isunknown({m_axis_tvalid, s_axis_tready, bist_done, bist_fail}))
      report($sformatf("output control unknown: m_axis_tvalid %b s_axis_tready %b bist_done %b bist_fail %b",
                       m_axis_tvalid, s_axis_tready, bist_done, bist_fail));
    if (x_check && m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
      report("output beat carries unknown bits");
    if (x_check && !bist_allowed && (bist_done !== 1'b0 || bist_fail !== 1'b0))
      report($sformatf("bist_done %b bist_fail %b outside BIST", bist_done, bist_fail));

    if (flow_watch) begin
      if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1)
        flow_blocked++;
      else
        flow_blocked = 0;
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
        flow_accepted++;
      if (flow_blocked > flow_worst)
        flow_worst = flow_blocked;
      if (flow_blocked == flow_limit + 1)
        report($sformatf("input held off for more than %0d cycles during the register-port reset", flow_limit));
    end
  end

  always @(posedge reg_clk) begin
    reg_core_edges  = (rst_n === 1'b0) ? reg_core_edges + 1 : 0;
    reg_reset_edges = (reg_rst_n === 1'b0) ? reg_reset_edges + 1 : 0;
    if (reg_core_edges > 3 && reg_ack !== 1'b0)
      report("reg_ack is not low in core reset");
    if (reg_reset_edges > 3 && reg_ack !== 1'b0)
      report("reg_ack is not low in register-port reset");
    if (x_check && $isunknown(reg_ack))
      report("reg_ack unknown");
  end

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------
  // Waits end a fraction of a cycle after the edge, so that flags set next
  // are seen by the monitors from the following edge on.
  task automatic settle();
    #(0.2 * clk_period_ns);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    settle();
  endtask

  // Resets are released a fraction of a cycle after an edge, never on one
  task automatic power_on_reset();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    cycles(24);
    @(posedge reg_clk);
    #1.7 reg_rst_n = 1'b1;
    @(posedge clk);
    #(0.31 * clk_period_ns) rst_n = 1'b1;
    input_closed = 1'b1;
    input_reason = "ENABLE is 0 after reset";
    cycles(8);
    x_check = 1'b1;
  endtask

  task automatic wait_output_row(input int frame, input int row);
    while (!(sink.frames_done > frame || (sink.frames_done == frame && sink.rows_done >= row)))
      @(posedge clk);
    settle();
  endtask

  task automatic wait_frames_out(input int count);
    while (sink.frames_done < count)
      @(posedge clk);
    settle();
  endtask

  task automatic wait_beats_in(input longint count);
    while (source.beats_accepted < count)
      @(posedge clk);
    settle();
  endtask

  task automatic write_curve(input int shift, input int curve [16], input bit bounded);
    int own_pass;

    own_pass = pass;
    host.write(ADDR_SHIFT, shift, bounded);
    for (int entry = 0; entry < 16 && pass == own_pass; entry++)
      host.write(curve_address(entry), curve[entry], bounded);
  endtask

  // Late writes put part of the next frame's curve into the registers after
  // the commit, which must not reach this frame (word 23: bit i for CURVEi,
  // bit 16 for SHIFT).
  task automatic write_late_curve(input int frame);
    int own_pass;

    own_pass = pass;
    if ((frame_late[frame] & (1 << 16)) != 0)
      host.write(ADDR_SHIFT, word(frame + 1, 3));
    for (int entry = 0; entry < 16 && pass == own_pass; entry++)
      if ((frame_late[frame] & (1 << entry)) != 0)
        host.write(curve_address(entry), word(frame + 1, 4 + entry));
  endtask

  task automatic configure_frame(input int frame);
    int own_pass;

    own_pass = pass;
    host.write(ADDR_WIDTH, frame_width[frame] / 24);
    host.write(ADDR_HEIGHT, frame_height[frame]);
    host.write(ADDR_PHASE, frame_phase[frame]);
    host.write(ADDR_STRIPE, frame_stripe[frame]);
    if (frame_commit[frame] != 0 && pass == own_pass) begin
      write_curve(frame_shift[frame], frame_curve[frame], 1'b1);
      if (pass == own_pass)
        host.write(ADDR_COMMIT, 1);
    end
    if ((frame_flags[frame] & LATE_CURVE) != 0 && pass == own_pass)
      write_late_curve(frame);
  endtask

  task automatic enable_input();
    input_closed = 1'b0;
    host.write(ADDR_CONTROL, 1);
  endtask

  // Frame 0 is presented at once; frame f + 1 waits until its registers are
  // written, which happens while frame f streams, after its first output row,
  // by which time the curve replay of frame f is over.
  int configured_frames = 0;

  // Outside the stall procedure, INPUT_GAPS puts short gaps ahead of the
  // frame's beats, so that pixels also start on a beat after an idle cycle.
  localparam int PLAIN_GAP_PERCENT = 30;
  localparam int PLAIN_GAP_LONGEST = 4;

  task automatic feed(input int count);
    bit     complete;
    longint last_beats;

    for (int frame = 0; frame < count; frame++) begin
      // The start of frame must already wait at the input when the last beat
      // of the frame before is taken, so that it meets that frame's flush.
      if (frame > 0 && (frame_flags[frame] & BACK_TO_BACK) != 0 && configured_frames <= frame)
        report($sformatf("frame %0d was not set up before the last input beat of frame %0d", frame, frame - 1));
      last_beats = source.beats_accepted;
      if (frame > 0 && (frame_flags[frame] & BACK_TO_BACK) != 0)
        fork
          watch_start(frame, last_beats);
        join_none
      while (frame > 0 && configured_frames <= frame)
        @(posedge clk);
      source.gap_percent   = ((frame_flags[frame] & INPUT_GAPS) != 0) ? PLAIN_GAP_PERCENT : 0;
      source.gap_longest   = PLAIN_GAP_LONGEST;
      source.pause_percent = 0;
      source.send_frame(frame_base[frame], frame_width[frame], frame_height[frame], complete);
      if (!complete)
        return;
    end
  endtask

  // A core reset ends the pass, and with it a configuration still under way
  int pass = 0;

  task automatic watch_start(input int frame, input longint beats_before);
    longint offered;

    offered = cycle;
    while (source.beats_accepted == beats_before)
      @(posedge clk);
    $display("frame %0d: start of frame offered back to back, taken %0d cycles after the last beat of frame %0d",
             frame, cycle - offered, frame - 1);

    // The replay that starts now holds only curve writes, not a read
    host.expect_read(ADDR_ID, ID_VALUE, $sformatf("read raised at the start of frame %0d, in its replay", frame));
  endtask

  task automatic configure_following(input int count);
    int own_pass;

    own_pass = pass;
    for (int frame = 1; frame < count; frame++) begin
      wait_output_row(frame - 1, 1);
      if (pass != own_pass)
        return;
      configure_frame(frame);
      if (pass != own_pass)
        return;
      configured_frames = frame + 1;
    end
  endtask

  task automatic stream_frames(input int count);
    configured_frames = 1;
    fork
      feed(count);
      configure_following(count);
    join
  endtask

  task automatic check_reset_values(input string when);
    host.expect_read(ADDR_ID, ID_VALUE, when);
    host.expect_read(ADDR_CONTROL, 32'h0, when);
    host.expect_read(ADDR_WIDTH, 32'h40, when);
    host.expect_read(ADDR_HEIGHT, 32'h1800, when);
    host.expect_read(ADDR_PHASE, 32'h0, when);
    host.expect_read(ADDR_SHIFT, RESET_SHIFT, when);
    host.expect_read(ADDR_COMMIT, 32'h1, when);
    host.expect_read(ADDR_STATUS, 32'h0, when);
    host.expect_read(ADDR_FRAME_COUNT, 32'h0, when);
    host.expect_read(ADDR_BIST_MAP, 32'h0, when);
    host.expect_read(ADDR_STRIPE, 32'h0, when);
    for (int entry = 0; entry < 16; entry++)
      host.expect_read(curve_address(entry), RESET_CURVE[entry], when);
  endtask

  // Asserted and released away from clock edges; the stream is cut
  task automatic core_reset(input int low_cycles);
    @(posedge clk);
    #(0.43 * clk_period_ns);
    rst_n         = 1'b0;
    pass++;
    host.core_resets++;
    source.abort  = 1'b1;
    output_closed = 1'b0;
    sink.stop(3);
    cycles(low_cycles);
    source.abort = 1'b0;
    @(posedge clk);
    #(0.27 * clk_period_ns);
    rst_n        = 1'b1;
    input_closed = 1'b1;
    input_reason = "ENABLE is 0 after reset";
    sink.restart();
  endtask

  task automatic finish_run(input int frames_expected, input bit check_registers);
    int  pixels;
    int  spent;
    int  per_kilocycle;

    wait_frames_out(frames_expected);
    cycles(300);
    if (sink.frame_index != frames_expected || sink.beat_index != 0)
      report($sformatf("output stopped at frame %0d beat %0d, %0d frames expected", sink.frame_index,
                       sink.beat_index, frames_expected));
    if (check_registers) begin
      host.expect_read(ADDR_FRAME_COUNT, frames_expected, "FRAME_COUNT at the end");
      host.expect_read(ADDR_STATUS, 32'h0, "STATUS at the end");
    end

    if ((case_flags & MEASURE) != 0) begin
      if (!sink.steady_complete[0]) begin
        report("steady-state rows of the workload were stalled or not measured");
      end
      else begin
        pixels        = (frame_height[0] - 6) * frame_width[0];
        spent         = int'(sink.steady_last_cycle[0] - sink.steady_first_cycle[0]);
        per_kilocycle = (pixels * 1000) / spent;
        if (spent > (frame_height[0] - 6) * (frame_width[0] / 2 + 5))
          report($sformatf("steady rows took %0d cycles for %0d lines", spent, frame_height[0] - 6));
        $display("FIGURE pixels_per_kilocycle %0d", per_kilocycle);
        $display("FIGURE steady_from_ns %0.1f", sink.steady_first_ns[0]);
        $display("FIGURE steady_to_ns %0.1f", sink.steady_last_ns[0]);
      end
    end

    $display("summary %s: %0d cycles, %0d output beats, %0d pixel mismatches, %0d register accesses (slowest %0.1f ns)",
             test_name, cycle, sink.beats_taken, sink.mismatches, host.accesses, host.worst_latency_ns);
    $display("input closed after the last beat of %0d frames", source.holds_checked);
    if (sink.lines_measured > 0)
      $display("line time: %0d steady rows timed, the slowest %0d cycles from its limit", sink.lines_measured,
               sink.worst_line_excess);
    if (sink.mismatches > 0)
      $display("pixel mismatches by tile: %0d %0d %0d %0d %0d %0d %0d %0d", sink.tile_mismatches[0],
               sink.tile_mismatches[1], sink.tile_mismatches[2], sink.tile_mismatches[3], sink.tile_mismatches[4],
               sink.tile_mismatches[5], sink.tile_mismatches[6], sink.tile_mismatches[7]);
    for (int frame = 0; frame < frames; frame++)
      if (sink.frame_mismatches[frame] > 0)
        $display("pixel mismatches in frame %0d: %0d of %0d", frame, sink.frame_mismatches[frame],
                 sink.frame_kept[frame] * frame_height[frame]);
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Frames in a row on free streams
  // ---------------------------------------------------------------------------
  task automatic run_plain();
    sink.line_check = 1'b1;
    configure_frame(0);
    enable_input();
    stream_frames(frames);
    finish_run(frames, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Gaps on the input and back-pressure on the output
  // ---------------------------------------------------------------------------
  // The frame is sent four times with the same registers, each time under
  // another mix: both moderate, output mostly blocked, input starved, and
  // short bursts on both.
  localparam int ROUNDS = 4;
  localparam int GAP_PERCENT   [ROUNDS] = '{35, 10, 70, 50};
  localparam int GAP_LONGEST   [ROUNDS] = '{6, 2, 12, 3};
  localparam int PAUSE_PERCENT [ROUNDS] = '{3, 0, 5, 0};
  localparam int PAUSE_LONGEST [ROUNDS] = '{90, 1, 200, 1};
  localparam int READY_PERCENT [ROUNDS] = '{55, 20, 95, 50};
  localparam int STALL_PERMILLE [ROUNDS] = '{6, 0, 0, 20};
  localparam int STALL_LONGEST [ROUNDS] = '{120, 1, 1, 60};

  task automatic run_stalls();
    for (int round = 0; round < ROUNDS; round++)
      sink.plan(round, frame_width[0], frame_height[0], frame_base[0]);
    sink.ready_mode = 1;
    configure_frame(0);
    enable_input();
    fork
      begin : feeder
        bit complete;
        for (int round = 0; round < ROUNDS; round++) begin
          source.gap_percent   = ((case_flags & INPUT_GAPS) != 0) ? GAP_PERCENT[round] : 0;
          source.gap_longest   = GAP_LONGEST[round];
          source.pause_percent = PAUSE_PERCENT[round];
          source.pause_longest = PAUSE_LONGEST[round];
          source.send_frame(frame_base[0], frame_width[0], frame_height[0], complete);
        end
      end
      begin : backpressure
        for (int round = 0; round < ROUNDS; round++) begin
          while (sink.frames_done < round)
            @(posedge clk);
          sink.ready_percent  = ((case_flags & OUTPUT_STALLS) != 0) ? READY_PERCENT[round] : 100;
          sink.stall_permille = ((case_flags & OUTPUT_STALLS) != 0) ? STALL_PERMILLE[round] : 0;
          sink.stall_longest  = STALL_LONGEST[round];
        end
      end
    join
    finish_run(ROUNDS, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Output held through the end-of-frame flush
  // ---------------------------------------------------------------------------
  task automatic run_flush();
    int height;

    height = frame_height[0];
    configure_frame(0);
    enable_input();
    sink.line_check = 1'b1;
    fork
      stream_frames(1);
      begin : backpressure
        wait_output_row(0, height - 9);
        sink.ready_mode    = 1;
        sink.ready_percent = 50;
        wait_beats_in(longint'(frame_beats[0]));
        sink.ready_mode = 2;
        cycles(400);
        sink.ready_mode = 1;
        wait_output_row(0, height - 3);
        sink.ready_mode = 2;
        cycles(300);
        sink.ready_mode = 1;
        wait_frames_out(1);
        sink.ready_mode = 0;
      end
    join
    finish_run(1, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Register map, clamping, shadowing and the curve commit
  // ---------------------------------------------------------------------------
  function automatic bit mapped(int address);
    return address <= 10 || (address >= 16 && address <= 31);
  endfunction

  task automatic rw_check(input logic [7:0] addr, input logic [31:0] data, input logic [31:0] expected);
    host.write(addr, data);
    host.expect_read(addr, expected, $sformatf("write 0x%08h", data));
  endtask

  task automatic run_registers();
    int          curve_test [16];
    int          poison [16];
    int          poison_shift;
    int          wrong_curve [16];
    bit          configured;
    int          height;

    height = frame_height[0];

    // Reset values
    check_reset_values("reset value");

    // Read and write, with clamping
    input_closed = 1'b0;
    rw_check(ADDR_CONTROL, 32'hffff_ffff, 32'h1);
    rw_check(ADDR_CONTROL, 32'h0, 32'h0);
    input_closed = 1'b1;
    input_reason = "ENABLE is 0";
    rw_check(ADDR_WIDTH, 32'hffff_ffff, 64);
    rw_check(ADDR_WIDTH, 0, 2);
    rw_check(ADDR_WIDTH, 1, 2);
    rw_check(ADDR_WIDTH, 2, 2);
    rw_check(ADDR_WIDTH, 3, 3);
    rw_check(ADDR_WIDTH, 42, 42);
    rw_check(ADDR_WIDTH, 64, 64);
    rw_check(ADDR_WIDTH, 65, 64);
    rw_check(ADDR_WIDTH, 127, 64);
    rw_check(ADDR_WIDTH, 32'h80, 64);
    rw_check(ADDR_WIDTH, 32'h100, 64);
    rw_check(ADDR_WIDTH, 32'h8000_0002, 64);
    rw_check(ADDR_HEIGHT, 32'hffff_ffff, 8191);
    rw_check(ADDR_HEIGHT, 0, 16);
    rw_check(ADDR_HEIGHT, 15, 16);
    rw_check(ADDR_HEIGHT, 16, 16);
    rw_check(ADDR_HEIGHT, 17, 17);
    rw_check(ADDR_HEIGHT, 32'h1234, 32'h1234);
    rw_check(ADDR_HEIGHT, 32'h0aaa, 32'h0aaa);
    rw_check(ADDR_HEIGHT, 8191, 8191);
    rw_check(ADDR_HEIGHT, 32'h2000, 8191);
    rw_check(ADDR_HEIGHT, 32'h0001_0010, 8191);
    rw_check(ADDR_PHASE, 32'hffff_ffff, 32'h3f);
    rw_check(ADDR_PHASE, 32'h2a, 32'h2a);
    rw_check(ADDR_PHASE, 32'hffff_ffd5, 32'h15);
    rw_check(ADDR_SHIFT, 32'hffff_ffff, 32'hf);
    rw_check(ADDR_SHIFT, 32'h5, 32'h5);
    rw_check(ADDR_SHIFT, 32'hffff_fffa, 32'ha);
    rw_check(ADDR_STRIPE, 32'hffff_ffff, 32'h3);
    rw_check(ADDR_STRIPE, 32'h0, 32'h0);
    rw_check(ADDR_STRIPE, 32'hffff_fffe, 32'h2);
    rw_check(ADDR_STRIPE, 32'h0000_0005, 32'h1);
    for (int entry = 0; entry < 16; entry++) begin
      curve_test[entry] = (entry * 37 + 11) & 255;
      host.write(curve_address(entry), 32'h5a5a_5a00 | curve_test[entry]);
    end
    for (int entry = 0; entry < 16; entry++)
      host.expect_read(curve_address(entry), curve_test[entry], "curve entry");
    rw_check(ADDR_COMMIT, 32'h0, 32'h1);
    rw_check(ADDR_COMMIT, 32'hffff_ffff, 32'h1);

    // Read-only registers ignore writes
    rw_check(ADDR_ID, 32'h0, ID_VALUE);
    rw_check(ADDR_FRAME_COUNT, 32'hffff_ffff, 32'h0);
    rw_check(ADDR_BIST_MAP, 32'hffff_ffff, 32'h0);
    rw_check(ADDR_STATUS, 32'hffff_ffff, 32'h0);

    // Every unmapped address, aliases of mapped ones included
    host.write(ADDR_WIDTH, 5);
    host.write(ADDR_HEIGHT, 300);
    host.write(ADDR_PHASE, 32'h21);
    host.write(ADDR_STRIPE, 32'h2);
    for (int address = 0; address < 256; address++)
      if (!mapped(address))
        host.write(8'(address), 32'hffff_ffff);
    for (int address = 0; address < 256; address++)
      if (!mapped(address))
        host.expect_read(8'(address), 32'h0, "unmapped address");
    host.expect_read(ADDR_ID, ID_VALUE, "after unmapped writes");
    host.expect_read(ADDR_CONTROL, 32'h0, "after unmapped writes");
    host.expect_read(ADDR_WIDTH, 5, "after unmapped writes");
    host.expect_read(ADDR_HEIGHT, 300, "after unmapped writes");
    host.expect_read(ADDR_PHASE, 32'h21, "after unmapped writes");
    host.expect_read(ADDR_SHIFT, 32'ha, "after unmapped writes");
    host.expect_read(ADDR_COMMIT, 32'h1, "after unmapped writes");
    host.expect_read(ADDR_STATUS, 32'h0, "after unmapped writes");
    host.expect_read(ADDR_FRAME_COUNT, 32'h0, "after unmapped writes");
    host.expect_read(ADDR_BIST_MAP, 32'h0, "after unmapped writes");
    host.expect_read(ADDR_STRIPE, 32'h2, "after unmapped writes");
    for (int entry = 0; entry < 16; entry++)
      host.expect_read(curve_address(entry), curve_test[entry], "after unmapped writes");

    // Frame 0 replays whatever the curve registers hold, since COMMIT is
    // still pending from reset.
    write_curve(used_shift[0], used_curve[0], 1'b1);
    host.write(ADDR_WIDTH, frame_width[0] / 24);
    host.write(ADDR_HEIGHT, frame_height[0]);
    host.write(ADDR_STRIPE, frame_stripe[0]);
    // The value at the start of frame counts, not the one at the commit
    host.write(ADDR_PHASE, frame_phase[0] ^ 32'h01);
    if (frame_commit[0] != 0)
      host.write(ADDR_COMMIT, 1);
    host.write(ADDR_PHASE, frame_phase[0]);
    enable_input();
    sink.line_check = 1'b1;

    configured = 1'b0;
    for (int entry = 0; entry < 16; entry++) begin
      wrong_curve[entry] = 255 - used_curve[1][entry];
      poison[entry]      = used_curve[1][15 - entry] ^ 32'h5a;
    end
    poison_shift = (used_shift[1] + 5) % 16;

    fork
      begin : feeder
        bit complete;
        source.send_frame(frame_base[0], frame_width[0], frame_height[0], complete);
        while (!configured)
          @(posedge clk);
        source.send_frame(frame_base[1], frame_width[1], frame_height[1], complete);
      end

      begin : frame_1_setup
        wait_output_row(0, 1);
        host.expect_bits(ADDR_STATUS, STATUS_BITS, BUSY, "STATUS in frame 0");

        // Shadowed values that would break frame 0 if they took effect at once
        rw_check(ADDR_WIDTH, 64, 64);
        rw_check(ADDR_HEIGHT, 8191, 8191);
        rw_check(ADDR_PHASE, frame_phase[0] ^ 32'h01, frame_phase[0] ^ 32'h01);
        rw_check(ADDR_STRIPE, frame_stripe[0] ^ 32'h3, frame_stripe[0] ^ 32'h3);
        rw_check(ADDR_WIDTH, frame_width[1] / 24, frame_width[1] / 24);
        rw_check(ADDR_HEIGHT, frame_height[1], frame_height[1]);
        rw_check(ADDR_PHASE, frame_phase[1], frame_phase[1]);
        rw_check(ADDR_STRIPE, frame_stripe[1], frame_stripe[1]);

        // Two commits before the start of frame; the curve of the second counts,
        // and writes after it wait for a later commit
        write_curve(used_shift[1], wrong_curve, 1'b1);
        host.write(ADDR_COMMIT, 1);
        host.expect_read(ADDR_COMMIT, 1, "COMMIT after a commit");
        write_curve(used_shift[1], used_curve[1], 1'b1);
        host.write(ADDR_COMMIT, 1);
        host.write(ADDR_SHIFT, poison_shift);
        for (int entry = 0; entry < 16; entry += 3)
          host.write(curve_address(entry), wrong_curve[entry]);
        host.expect_read(ADDR_COMMIT, 1, "COMMIT after curve writes that follow a commit");
        configured = 1'b1;
      end

      // The output is held near the end of frame 0 until frame 1 is set up,
      // so that frame 1 starts while frame 0 still has pixels in the tiles.
      begin : output_hold
        wait_output_row(0, height - 7);
        if (!configured) begin
          sink.ready_mode = 2;
          while (!configured)
            @(posedge clk);
          sink.ready_mode = 0;
        end
      end

      // Curve writes that arrive after the start of frame 1 belong to a later
      // commit; the first is raised in the first register cycle after it.
      begin : after_start_of_frame
        wait_beats_in(longint'(frame_beats[0] + 1));
        host.write(ADDR_SHIFT, poison_shift, 1'b0);
        host.expect_bits(ADDR_STATUS, STATUS_BITS, BUSY, "STATUS in frame 1");
        host.write(ADDR_CONTROL, 0);
        for (int entry = 0; entry < 16; entry++)
          host.write(curve_address(entry), poison[entry], 1'b0);
        rw_check(ADDR_WIDTH, 3, 3);
        rw_check(ADDR_HEIGHT, 40, 40);
        rw_check(ADDR_PHASE, frame_phase[1] ^ 32'h01, frame_phase[1] ^ 32'h01);
        rw_check(ADDR_STRIPE, frame_stripe[1] ^ 32'h3, frame_stripe[1] ^ 32'h3);
      end
    join

    // Frame 1 ends although ENABLE was cleared during it
    wait_frames_out(2);
    cycles(100);
    host.expect_read(ADDR_STATUS, 32'h0, "STATUS after frame 1");
    host.expect_read(ADDR_FRAME_COUNT, 2, "FRAME_COUNT after frame 1");
    host.expect_read(ADDR_COMMIT, 0, "COMMIT after the replay");
    host.expect_read(ADDR_PHASE, frame_phase[1] ^ 32'h01, "PHASE written during frame 1");
    host.expect_read(ADDR_STRIPE, frame_stripe[1] ^ 32'h3, "STRIPE written during frame 1");
    host.expect_read(ADDR_SHIFT, poison_shift, "SHIFT written after the start of frame");
    for (int entry = 0; entry < 16; entry++)
      host.expect_read(curve_address(entry), poison[entry], "curve written after the start of frame");

    // Idle with ENABLE at 0: nothing is taken
    input_closed = 1'b1;
    input_reason = "ENABLE is 0 and the engine is idle";
    fork
      begin : stray_beats
        bit complete;
        source.send_stray(600, complete);
      end
      begin : sticky_bit
        cycles(100);
        enable_input();
        // Every cycle drops a beat and sets ERR_SOF, also the cycle of the clear
        wait_beats_in(source.beats_accepted + 64'd20);
        host.write(ADDR_STATUS, ERR_SOF);
        host.expect_bits(ADDR_STATUS, STATUS_BITS, ERR_SOF, "ERR_SOF cleared while being set");
      end
    join
    cycles(50);
    host.write(ADDR_STATUS, ERR_SOF | ERR_TLAST | ERR_TUSER);
    finish_run(2, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset and register-port reset, each alone, in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic run_resets();
    logic [31:0] pending_value;
    bit          pending_done;
    int          pulse_cycles;

    // Core reset in frame 0, with a read raised while it is asserted
    configure_frame(0);
    enable_input();
    sink.line_check   = 1'b1;
    configured_frames = 1;
    fork
      feed(1);
    join_none
    wait_output_row(0, 3);
    pending_done = 1'b0;
    fork
      begin
        cycles(6);
        host.read(ADDR_WIDTH, pending_value, 1'b0);
        pending_done = 1'b1;
      end
    join_none
    core_reset(60);
    if (pending_done)
      report("read raised in core reset was answered before the reset ended");

    // Start of frame presented from the first cycle after the reset
    configured_frames = 0;
    fork
      feed(frames);
      configure_following(frames);
    join_none
    while (!pending_done)
      @(posedge clk);
    if (pending_value !== 32'h40)
      report($sformatf("read held through core reset gave WIDTH 0x%08h, expected the reset value 0x40",
                       pending_value));
    check_reset_values("after core reset");
    configure_frame(0);
    enable_input();

    // Core reset in frame 1, with a write raised while it is asserted
    wait_output_row(1, 2);
    pending_done = 1'b0;
    fork
      begin
        cycles(4);
        host.write(ADDR_HEIGHT, 32'h0123, 1'b0);
        pending_done = 1'b1;
      end
    join_none
    core_reset(45);
    configured_frames = 0;
    fork
      feed(frames);
      configure_following(frames);
    join_none
    while (!pending_done)
      @(posedge clk);
    host.expect_read(ADDR_HEIGHT, 32'h0123, "HEIGHT written through core reset");
    host.expect_read(ADDR_WIDTH, 32'h40, "WIDTH after a write held through core reset");
    configure_frame(0);
    enable_input();

    // A core reset of the shortest length in frame 1, with the port idle, then
    // a write in the first register cycle after it
    wait_output_row(1, 3);
    while (host.claimed)
      @(posedge clk);
    core_reset(21);
    configured_frames = 0;
    fork
      feed(frames);
      configure_following(frames);
    join_none
    configure_frame(0);
    host.expect_read(ADDR_WIDTH, frame_width[0] / 24, "WIDTH written in the first cycle after core reset");
    enable_input();

    // Register-port reset in frame 1 while both streams run free
    wait_output_row(1, 1);
    pulse_cycles  = 30;
    flow_limit    = frame_width[1] / 2 + 5;
    flow_accepted = 0;
    flow_watch    = 1'b1;
    @(posedge reg_clk);
    #1.3 reg_rst_n = 1'b0;
    repeat (pulse_cycles) @(posedge reg_clk);
    #2.1 reg_rst_n = 1'b1;
    flow_watch = 1'b0;
    host.expect_read(ADDR_ID, ID_VALUE, "read raised in the first cycle after the register-port reset");
    if (flow_accepted == 0)
      report("no input beat was taken during the register-port reset");
    $display("register-port reset: %0d input beats taken, longest hold-off %0d cycles", flow_accepted,
             flow_worst);
    host.expect_read(ADDR_WIDTH, frame_width[1] / 24, "WIDTH kept through the register-port reset");
    host.expect_read(ADDR_PHASE, frame_phase[1], "PHASE kept through the register-port reset");
    host.expect_read(ADDR_CONTROL, 32'h1, "CONTROL kept through the register-port reset");

    finish_run(frames, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Protocol errors on the input
  // ---------------------------------------------------------------------------
  task automatic send_until(input int last, input int inject);
    bit complete;

    source.send_range(frame_base[0], frame_width[0], frame_height[0], sent_beats, last, inject, complete);
    if (!complete)
      report($sformatf("input stopped before beat %0d", last));
    sent_beats = last + 1;
    cycles(100);
  endtask

  int sent_beats = 0;

  // The first four errors sit where the case's flags put them; the others are
  // added by the bench and change framing bits only.
  task automatic run_errors();
    int line;
    bit complete;

    if ((case_flags & 32'h700) != 32'h700)
      report($sformatf("the error run needs flags 0x700, the case has 0x%03h", case_flags));
    line = frame_width[0] / 2;
    configure_frame(0);
    enable_input();

    // Three beats before the start of frame are dropped
    source.send_stray(3, complete);
    if (!complete)
      report("beats before the start of frame were not taken");
    cycles(60);
    host.expect_read(ADDR_STATUS, ERR_SOF, "STATUS after beats before the start of frame");

    // Sticky bits add up
    sent_beats = 0;
    send_until(2 * line + 3, INJECT_FLIP_TLAST);
    host.expect_read(ADDR_STATUS, BUSY | ERR_SOF | ERR_TLAST, "STATUS after TLAST on line 2 beat 3");
    send_until(4 * line + 7, INJECT_SET_TUSER);
    host.expect_read(ADDR_STATUS, BUSY | ERR_SOF | ERR_TLAST | ERR_TUSER, "STATUS after TUSER on line 4 beat 7");
    host.write(ADDR_STATUS, 32'hffff_ffff);
    host.expect_read(ADDR_STATUS, BUSY, "STATUS after clearing all");

    // Missing TLAST at the end of line 5, late on the next beat with TUSER
    send_until(6 * line - 1, INJECT_FLIP_TLAST);
    host.expect_read(ADDR_STATUS, BUSY | ERR_TLAST, "STATUS after no TLAST on line 5");
    host.write(ADDR_STATUS, ERR_TUSER | ERR_SOF);
    host.expect_read(ADDR_STATUS, BUSY | ERR_TLAST, "STATUS after clearing other bits");
    host.write(ADDR_STATUS, ERR_TLAST);
    host.expect_read(ADDR_STATUS, BUSY, "STATUS after clearing ERR_TLAST");
    send_until(6 * line, INJECT_BOTH);
    host.expect_read(ADDR_STATUS, BUSY | ERR_TLAST | ERR_TUSER, "STATUS after TLAST and TUSER on line 6 beat 0");
    host.write(ADDR_STATUS, ERR_TLAST);
    host.expect_read(ADDR_STATUS, BUSY | ERR_TUSER, "STATUS after clearing ERR_TLAST alone");
    host.write(ADDR_STATUS, ERR_TUSER);

    // TUSER on a line end, TLAST on a line start
    send_until(12 * line - 1, INJECT_SET_TUSER);
    host.expect_read(ADDR_STATUS, BUSY | ERR_TUSER, "STATUS after TUSER on the last beat of line 11");
    host.write(ADDR_STATUS, ERR_TUSER);
    send_until(13 * line, INJECT_FLIP_TLAST);
    host.expect_read(ADDR_STATUS, BUSY | ERR_TLAST, "STATUS after TLAST on line 13 beat 0");
    host.write(ADDR_STATUS, ERR_TLAST);

    send_until(frame_beats[0] - 1, INJECT_NONE);
    finish_run(1, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // BIST entered in mid-frame
  // ---------------------------------------------------------------------------
  task automatic run_bist();
    int     waited;
    longint bist_cycle;

    configure_frame(0);
    enable_input();
    configured_frames = 1;
    fork
      feed(1);
    join_none
    wait_output_row(0, 3);

    // bist_mode is asynchronous; two synchronizer flops and two stages are allowed
    @(posedge clk);
    #(0.37 * clk_period_ns);
    bist_mode    = 1'b1;
    bist_allowed = 1'b1;
    bist_cycle   = cycle;
    sink.stop(4);
    cycles(4);
    input_closed  = 1'b1;
    input_reason  = "BIST runs";
    output_closed = 1'b1;

    host.expect_read(ADDR_STATUS, STOPPED, "STATUS while BIST runs");
    waited = 0;
    while (bist_done !== 1'b1 && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    if (bist_done !== 1'b1)
      report("bist_done did not rise");
    else
      $display("BIST done %0d cycles after bist_mode rose", cycle - bist_cycle);
    if (bist_fail !== 1'b0)
      report("bist_fail is set on good line buffers");
    host.expect_read(ADDR_STATUS, BIST_DONE | STOPPED, "STATUS after BIST");
    host.expect_read(ADDR_BIST_MAP, 32'h0, "BIST_MAP after BIST");

    // Leaving BIST does not restart the stream; a start of frame waits
    @(posedge clk);
    #(0.61 * clk_period_ns);
    bist_mode    = 1'b0;
    input_reason = "the stream is stopped after BIST";
    source.abort = 1'b1;
    cycles(2);
    source.abort      = 1'b0;
    configured_frames = 1;
    fork
      feed(1);
    join_none
    repeat (600) begin
      @(posedge clk);
      if (bist_done !== 1'b1 || bist_fail !== 1'b0)
        report($sformatf("bist_done %b bist_fail %b after bist_mode fell", bist_done, bist_fail));
    end
    host.expect_read(ADDR_STATUS, BIST_DONE | STOPPED, "STATUS after bist_mode fell");
    host.expect_read(ADDR_BIST_MAP, 32'h0, "BIST_MAP after bist_mode fell");
    host.expect_read(ADDR_CONTROL, 32'h1, "CONTROL after bist_mode fell");

    // A core reset clears the results and restarts the stream
    core_reset(40);
    output_closed = 1'b0;
    bist_allowed  = 1'b0;
    host.expect_read(ADDR_STATUS, 32'h0, "STATUS after core reset");
    host.expect_read(ADDR_BIST_MAP, 32'h0, "BIST_MAP after core reset");
    sink.line_check   = 1'b1;
    configured_frames = 1;
    fork
      feed(1);
    join_none
    configure_frame(0);
    enable_input();
    finish_run(1, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin : main
    int limit_cycles;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.943;
    host.clk_period_ns = clk_period_ns;
    host.reg_period_ns = REG_PERIOD_NS;
    source.skew_ns     = 0.2 * clk_period_ns;

    load_case();

    limit_cycles = 200000;
    fork
      begin : watchdog
        cycles(limit_cycles);
        $display("ERROR %s: watchdog after %0d cycles, output at frame %0d beat %0d", test_name, limit_cycles,
                 sink.frame_index, sink.beat_index);
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    join_none

    power_on_reset();

    if (frames == 0) begin
      report("no case data");
      finish_run(0, 1'b0);
    end

    if ((case_flags & REGISTERS) != 0)
      run_registers();
    else if ((case_flags & RESETS) != 0)
      run_resets();
    else if ((case_flags & BIST_FIRST) != 0)
      run_bist();
    else if ((case_flags & (INJECT_TLAST | INJECT_TUSER | INJECT_SOF)) != 0)
      run_errors();
    else if ((case_flags & FLUSH_HOLD) != 0)
      run_flush();
    else if ((case_flags & OUTPUT_STALLS) != 0)
      run_stalls();
    else
      run_plain();
  end

endmodule
