// ============================================================================
// axis_source.sv : raw input stream driver for the remosaic testbench
// ============================================================================

module axis_source #(
  parameter int SAMPLES = 65536
) (
  input  logic        clk,
  output logic [31:0] s_axis_tdata,
  output logic        s_axis_tvalid,
  output logic        s_axis_tuser,
  output logic        s_axis_tlast,
  input  logic        s_axis_tready
);

  localparam int INJECT_NONE       = 0;
  localparam int INJECT_FLIP_TLAST = 1;
  localparam int INJECT_SET_TUSER  = 2;
  localparam int INJECT_BOTH       = 3;

  logic [15:0] samples [0:SAMPLES-1];

  int          errors         = 0;
  int          gap_percent    = 0;
  int          gap_longest    = 1;
  int          pause_percent  = 0;
  int          pause_longest  = 1;
  bit          abort          = 1'b0;
  int          frames_sent    = 0;
  longint      beats_accepted = 0;
  longint      cycle          = 0;
  longint      last_accept_cycle = 0;
  int unsigned random_state   = 32'h2545_f491;
  real         skew_ns        = 0.1;
  real         beat_end_ns    = -1.0;
  int          hold_left      = 0;
  int          holds_checked  = 0;
  longint      frame_end_cycle = 0;

  initial begin
    s_axis_tdata = 32'h0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  end

  always @(posedge clk) begin
    cycle++;
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      beats_accepted++;
      last_accept_cycle = cycle;
    end
    if (abort)
      hold_left = 0;
    if (hold_left > 0) begin
      if (s_axis_tready !== 1'b0) begin
        errors++;
        $display("ERROR input stream: s_axis_tready high %0d cycles after the last beat of a frame (%0.3f ns)",
                 cycle - frame_end_cycle, $realtime);
        hold_left = 0;
      end
      else begin
        hold_left--;
      end
    end
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // ---------------------------------------------------------------------------
  // One beat
  // ---------------------------------------------------------------------------
  // Inputs change skew_ns after an edge, because Verilator lets a value driven
  // by a process resumed on an edge reach flops clocked by that same edge. A
  // caller between two edges gets its beat presented at the next edge.
  task automatic send_beat(input logic [31:0] data, input bit user, input bit last, output bit taken);
    int idle;

    taken = 1'b0;
    if ($realtime != beat_end_ns)
      #(skew_ns);
    if (gap_percent > 0 && random_below(100) < gap_percent) begin
      idle = 1 + random_below(gap_longest);
      if (pause_percent > 0 && random_below(100) < pause_percent)
        idle = 1 + random_below(pause_longest);
      s_axis_tvalid = 1'b0;
      repeat (idle) begin
        @(posedge clk);
        #(skew_ns);
        if (abort)
          return;
      end
    end

    s_axis_tdata  = data;
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    s_axis_tvalid = 1'b1;
    do
      @(posedge clk);
    while (s_axis_tready !== 1'b1 && !abort);
    #(skew_ns);

    taken = !abort;
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    beat_end_ns   = $realtime;
  endtask

  // Pixels in 9:0 and 25:16; the ignored bits carry noise
  function automatic logic [31:0] pack(int index);
    logic [31:0] noise;
    noise = next_random();
    return {noise[31:26], samples[index + 1][9:0], noise[15:10], samples[index][9:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Beats first .. last of a frame
  // ---------------------------------------------------------------------------
  // The last beat of the range can carry one protocol error for the error run.
  task automatic send_range(input int base, input int width, input int height, input int first, input int last,
                            input int inject, output bit complete);
    int beats_per_line;
    bit user;
    bit end_of_line;
    bit taken;

    beats_per_line = width / 2;
    complete       = 1'b0;
    for (int beat = first; beat <= last; beat++) begin
      user        = (beat == 0);
      end_of_line = ((beat + 1) % beats_per_line == 0);
      if (beat == last && (inject == INJECT_FLIP_TLAST || inject == INJECT_BOTH))
        end_of_line = !end_of_line;
      if (beat == last && (inject == INJECT_SET_TUSER || inject == INJECT_BOTH))
        user = 1'b1;
      send_beat(pack(base + 2 * beat), user, end_of_line, taken);
      if (!taken)
        return;
    end
    // The five flush rows need at least W / 2 + 5 launch cycles each, and
    // the input stays closed until they are launched.
    if (last == width * height / 2 - 1) begin
      frames_sent++;
      hold_left       = 5 * (beats_per_line + 5);
      frame_end_cycle = last_accept_cycle;
      holds_checked++;
    end
    complete = 1'b1;
  endtask

  task automatic send_frame(input int base, input int width, input int height, output bit complete);
    send_range(base, width, height, 0, width * height / 2 - 1, INJECT_NONE, complete);
  endtask

  // Beats without TUSER, for an idle engine to drop
  task automatic send_stray(input int count, output bit complete);
    bit taken;

    complete = 1'b0;
    for (int beat = 0; beat < count; beat++) begin
      send_beat(next_random(), 1'b0, beat == count - 1, taken);
      if (!taken)
        return;
    end
    complete = 1'b1;
  endtask

endmodule
