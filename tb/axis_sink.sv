// ============================================================================
// axis_sink.sv : Bayer output checker for the remosaic testbench
// ============================================================================

module axis_sink #(
  parameter int SAMPLES = 65536,
  parameter int FRAMES  = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] m_axis_tdata,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tuser,
  input  logic        m_axis_tlast,
  output logic        m_axis_tready
);

  localparam int READY_FREE   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD   = 2;
  localparam int SHOWN        = 40;
  localparam int OVERLAP      = 6;

  logic [15:0] expected [0:SAMPLES-1];

  // Frame plan, in input columns; overlap columns give no output
  int frame_width  [FRAMES];
  int frame_height [FRAMES];
  int frame_base   [FRAMES];
  bit frame_timed  [FRAMES];
  int frame_first  [FRAMES];
  int frame_kept   [FRAMES];
  int frames_planned = 0;

  // Progress
  int     frame_index = 0;
  int     beat_index  = 0;
  int     rows_done   = 0;
  int     frames_done = 0;
  longint beats_taken = 0;
  longint cycle       = 0;

  // Results
  int errors         = 0;
  int mismatches     = 0;
  int tile_mismatches [8];
  int frame_mismatches [FRAMES];
  int shown          = 0;

  // Stream stop after reset or BIST entry
  bit paused      = 1'b0;
  int pause_grace = 0;

  // TREADY pattern
  int          ready_mode      = READY_FREE;
  int          ready_percent   = 100;
  int          stall_permille   = 0;
  int          stall_longest   = 1;
  int          stall_left      = 0;
  int unsigned random_state    = 32'h9e37_79b9;

  // Line time with both streams free
  bit     line_check        = 1'b0;
  bit     line_stalled      = 1'b0;
  bit     line_reference    = 1'b0;
  longint line_end_cycle    = 0;
  int     lines_measured    = 0;
  int     slow_lines        = 0;
  int     worst_line_excess = -1000;
  longint steady_first_cycle [FRAMES];
  longint steady_last_cycle  [FRAMES];
  real    steady_first_ns    [FRAMES];
  real    steady_last_ns     [FRAMES];
  bit     steady_complete    [FRAMES];
  bit     steady_clean       = 1'b0;

  // Stability while TREADY is low
  bit          hold_valid  = 1'b0;
  logic [31:0] hold_data;
  logic        hold_user;
  logic        hold_last;

  initial begin
    m_axis_tready = 1'b1;
    for (int tile = 0; tile < 8; tile++)
      tile_mismatches[tile] = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      steady_complete[frame]  = 1'b0;
      frame_mismatches[frame] = 0;
    end
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void report(string message);
    errors++;
    $display("ERROR output stream: %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
  endfunction

  function automatic int kept_width(int width, int stripe);
    return width - OVERLAP * (stripe & 1) - OVERLAP * ((stripe >> 1) & 1);
  endfunction

  // A frame sent with input gaps has no line time to check
  function automatic void plan(int index, int width, int height, int base, bit timed = 1'b1, int stripe = 0);
    frame_width[index]  = width;
    frame_height[index] = height;
    frame_base[index]   = base;
    frame_timed[index]  = timed;
    frame_first[index]  = OVERLAP * (stripe & 1);
    frame_kept[index]   = kept_width(width, stripe);
    if (index + 1 > frames_planned)
      frames_planned = index + 1;
  endfunction

  // The stream was cut by a reset or by BIST, so a pending beat may vanish
  function automatic void stop(int grace);
    paused      = 1'b1;
    pause_grace = grace;
  endfunction

  function automatic void restart();
    paused         = 1'b0;
    frame_index    = 0;
    beat_index     = 0;
    rows_done      = 0;
    frames_done    = 0;
    line_reference = 1'b0;
    hold_valid     = 1'b0;
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_HOLD:
        return 1'b0;
      READY_RANDOM: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (stall_permille > 0 && int'(next_random() % 1000) < stall_permille) begin
          stall_left = int'(next_random() % stall_longest);
          return 1'b0;
        end
        return int'(next_random() % 100) < ready_percent;
      end
      default:
        return 1'b1;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // One accepted beat
  // ---------------------------------------------------------------------------
  function automatic void take_beat();
    int          width;
    int          kept;
    int          column;
    int          height;
    int          beats_per_line;
    int          x;
    int          y;
    int          limit;
    int          spent;
    logic [9:0]  want [2];
    logic [9:0]  got  [2];

    beats_taken++;
    if (paused && pause_grace == 0) begin
      report($sformatf("beat 0x%08h taken while the stream must be stopped", m_axis_tdata));
      return;
    end
    if (frame_index >= frames_planned) begin
      report($sformatf("beat 0x%08h beyond the %0d planned frames", m_axis_tdata, frames_planned));
      return;
    end

    // x counts output pixels, column counts input columns of the stripe
    width          = frame_width[frame_index];
    kept           = frame_kept[frame_index];
    height         = frame_height[frame_index];
    beats_per_line = kept / 2;
    y              = beat_index / beats_per_line;
    x              = 2 * (beat_index % beats_per_line);
    column         = frame_first[frame_index] + x;

    want[0] = expected[frame_base[frame_index] + y * kept + x][9:0];
    want[1] = expected[frame_base[frame_index] + y * kept + x + 1][9:0];
    got[0]  = m_axis_tdata[9:0];
    got[1]  = m_axis_tdata[25:16];

    for (int side = 0; side < 2; side++) begin
      if (got[side] !== want[side]) begin
        mismatches++;
        tile_mismatches[(column + side) % 8]++;
        frame_mismatches[frame_index]++;
        if (shown < SHOWN) begin
          shown++;
          $display("ERROR pixel: frame %0d x %0d y %0d (column %0d, tile %0d) expected 0x%03h got 0x%03h (cycle %0d)",
                   frame_index, x + side, y, column + side, (column + side) % 8, want[side], got[side], cycle);
        end
      end
    end
    if ({m_axis_tdata[31:26], m_axis_tdata[15:10]} !== 12'h0)
      report($sformatf("frame %0d x %0d y %0d: unused TDATA bits not zero (0x%08h)",
                       frame_index, x, y, m_axis_tdata));
    if (m_axis_tuser !== (beat_index == 0))
      report($sformatf("frame %0d x %0d y %0d: TUSER %b", frame_index, x, y, m_axis_tuser));
    if (m_axis_tlast !== (x == kept - 2))
      report($sformatf("frame %0d x %0d y %0d: TLAST %b", frame_index, x, y, m_axis_tlast));

    // Rows 1 to H - 6 run in steady state; each takes at most W / 2 + 5 cycles
    if (x == kept - 2) begin
      rows_done = y + 1;
      if (line_check && frame_timed[frame_index] && line_reference && !line_stalled && y >= 1 &&
          y <= height - 6) begin
        limit = width / 2 + 5;
        spent = int'(cycle - line_end_cycle);
        lines_measured++;
        if (spent - limit > worst_line_excess)
          worst_line_excess = spent - limit;
        if (spent > limit) begin
          slow_lines++;
          report($sformatf("frame %0d row %0d took %0d cycles, limit %0d", frame_index, y, spent, limit));
        end
      end

      // Steady-state window of the frame, for the throughput figure
      if (y == 0) begin
        steady_first_cycle[frame_index] = cycle;
        steady_first_ns[frame_index]    = $realtime;
        steady_clean                    = 1'b1;
      end
      else if (y <= height - 6 && (line_stalled || !line_reference)) begin
        steady_clean = 1'b0;
      end
      if (y == height - 6) begin
        steady_last_cycle[frame_index] = cycle;
        steady_last_ns[frame_index]    = $realtime;
        steady_complete[frame_index]   = steady_clean;
      end
      line_end_cycle = cycle;
      line_reference = 1'b1;
      line_stalled   = 1'b0;
    end

    beat_index++;
    if (beat_index == kept * height / 2) begin
      frames_done++;
      frame_index++;
      beat_index     = 0;
      rows_done      = 0;
      line_reference = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Every clock
  // ---------------------------------------------------------------------------
  // Outputs are judged only once the first core reset has acted, since the
  // gate-level runs start every flop at any value
  int reset_edges = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b0 && reset_edges < 4)
      reset_edges++;

    if (reset_edges >= 4 && hold_valid && !paused) begin
      if (m_axis_tvalid !== 1'b1)
        report("TVALID fell while TREADY was low");
      else if (m_axis_tdata !== hold_data || m_axis_tuser !== hold_user || m_axis_tlast !== hold_last)
        report($sformatf("beat changed while TREADY was low: 0x%08h %b %b to 0x%08h %b %b", hold_data,
                         hold_user, hold_last, m_axis_tdata, m_axis_tuser, m_axis_tlast));
    end

    if (reset_edges >= 4 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      take_beat();
    if (m_axis_tready !== 1'b1)
      line_stalled = 1'b1;
    if (pause_grace > 0)
      pause_grace--;

    hold_valid = (m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1);
    hold_data  = m_axis_tdata;
    hold_user  = m_axis_tuser;
    hold_last  = m_axis_tlast;

    m_axis_tready <= next_ready();
  end

endmodule
