// ============================================================================
// stream_input.sv : input port, framing checks and beat queue
// ============================================================================

module stream_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Input stream
  input  logic [19:0]  s_axis_pixels,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // Registers as written now
  input  logic         ctrl_enable,
  input  logic [6:0]   ctrl_width_groups,
  input  logic [12:0]  ctrl_height,
  input  logic [1:0]   ctrl_cfa_lsb,
  input  logic [1:0]   ctrl_stripe,

  // Frame events
  output logic         frame_start,
  output logic         err_tlast,
  output logic         err_tuser,
  output logic         err_sof,
  input  logic         flush_done,

  // Active frame geometry
  output logic [7:0]   last_word,
  output logic [9:0]   last_pair,
  output logic [12:0]  last_row,
  output logic         cfa_parity,
  output logic         left_overlap,
  output logic         right_overlap,
  output logic [9:0]   out_last_pair,

  // Beat queue towards the schedule
  input  logic         word_pop,
  output logic         word_ready,
  output logic         peek_ready,
  output logic [59:0]  head_word,
  output logic [9:0]   peek_pixel
);

  localparam int SLOTS = 4;
  localparam int BEATS = 3 * SLOTS;

  logic         ready_q;
  logic         accept;
  logic         in_frame;
  logic         flush_wait;
  logic         frame_end;

  logic         stage_valid;
  logic         stage_keep;
  logic         stage_sof;
  logic         stage_last;
  logic         stage_user;
  logic [19:0]  stage_data;
  logic         stage_counted;

  logic [9:0]   beat_count;
  logic [12:0]  row_count;
  logic         line_end;
  logic         last_row_now;
  logic         end_at_count;
  logic         end_after_count;

  logic [6:0]   width_groups;
  logic [12:0]  height;
  logic [9:0]   overlap_pairs;

  logic [1:0]   write_slot;
  logic [1:0]   write_beat;
  logic [1:0]   read_slot;
  logic [1:0]   peek_slot;
  logic [3:0]   queue_beats;
  logic [3:0]   queue_beats_next;
  logic         push;
  logic [BEATS - 1:0][19:0] queue_data;

  // --------------------------------------------------------------------------
  // Port acceptance
  // --------------------------------------------------------------------------
  // The beat counters advance from the accepted beat register, so no adder
  // sits behind the port. A beat taken now is the last of the frame when
  // the counters, plus the beat still in the register, reach the frame end.
  assign s_axis_tready = ready_q && rst_n;
  assign accept        = s_axis_tvalid && ready_q;
  assign frame_end     = in_frame && (stage_counted ? end_after_count : end_at_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      flush_wait <= 1'b0;
    end else begin
      if (flush_done) begin
        flush_wait <= 1'b0;
      end
      if (accept && frame_end) begin
        in_frame   <= 1'b0;
        flush_wait <= 1'b1;
      end else if (accept && s_axis_tuser) begin
        in_frame <= 1'b1;
      end
    end
  end

  // Ready stays low from the last beat of a frame until its flush rows are issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (accept) begin
      ready_q <= (queue_beats_next <= 4'(BEATS - 2)) && !frame_end && (in_frame || s_axis_tuser || ctrl_enable);
    end else begin
      ready_q <= (queue_beats_next <= 4'(BEATS - 1)) && !flush_wait && (in_frame || ctrl_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Accepted beat register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_keep  <= 1'b0;
      stage_sof   <= 1'b0;
    end else begin
      stage_valid <= accept;
      stage_keep  <= in_frame || s_axis_tuser;
      stage_sof   <= !in_frame && s_axis_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage_data <= s_axis_pixels;
      stage_last <= s_axis_tlast;
      stage_user <= s_axis_tuser;
    end
  end

  assign stage_counted = stage_valid && stage_keep;

  // --------------------------------------------------------------------------
  // Beat position of the registered beat and protocol checks
  // --------------------------------------------------------------------------
  assign line_end        = beat_count == last_pair;
  assign last_row_now    = row_count == last_row;
  assign end_at_count    = line_end && last_row_now;
  assign end_after_count = beat_count + 10'd1 == last_pair && last_row_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      row_count  <= '0;
    end else if (stage_counted) begin
      if (line_end) begin
        beat_count <= '0;
        row_count  <= last_row_now ? 13'd0 : row_count + 13'd1;
      end else begin
        beat_count <= beat_count + 10'd1;
      end
    end
  end

  assign frame_start = stage_valid && stage_sof;
  assign err_tlast   = stage_counted && stage_last != line_end;
  assign err_tuser   = stage_counted && !stage_sof && stage_user;
  assign err_sof     = stage_valid && !stage_keep;

  // --------------------------------------------------------------------------
  // Active copies, sampled with the start of frame
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_groups  <= 7'd64;
      height        <= 13'd6144;
      cfa_parity    <= 1'b0;
      left_overlap  <= 1'b0;
      right_overlap <= 1'b0;
    end else if (frame_start) begin
      width_groups  <= ctrl_width_groups;
      height        <= ctrl_height;
      cfa_parity    <= ^ctrl_cfa_lsb;
      left_overlap  <= ctrl_stripe[0];
      right_overlap <= ctrl_stripe[1];
    end
  end

  // Three pairs are cropped at each overlapped side
  assign overlap_pairs = {8'd0, left_overlap, left_overlap} + {8'd0, right_overlap, right_overlap};

  // Derived limits lag the copies by a cycle, which no beat of a new frame can see
  always_ff @(posedge clk) begin
    last_word     <= 8'({width_groups, 2'b00} - 9'd1);
    last_pair     <= 10'({width_groups, 3'b000} + {width_groups, 2'b00} - 10'd1);
    out_last_pair <= 10'({width_groups, 3'b000} + {width_groups, 2'b00} - 10'd1) - overlap_pairs;
    last_row      <= height - 13'd1;
  end

  // --------------------------------------------------------------------------
  // Beat queue, four words of three beats
  // --------------------------------------------------------------------------
  assign push             = stage_valid && stage_keep;
  assign queue_beats_next = queue_beats + {3'b000, push} - (word_pop ? 4'd3 : 4'd0);
  assign peek_slot        = read_slot + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot  <= '0;
      write_beat  <= '0;
      read_slot   <= '0;
      queue_beats <= '0;
    end else begin
      queue_beats <= queue_beats_next;
      if (push) begin
        if (write_beat == 2'd2) begin
          write_beat <= '0;
          write_slot <= write_slot + 2'd1;
        end else begin
          write_beat <= write_beat + 2'd1;
        end
      end
      if (word_pop) begin
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  for (genvar entry = 0; entry < BEATS; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = push && write_slot == 2'(entry / 3) && write_beat == 2'(entry % 3);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [19:0] data;

    always_ff @(posedge entry_clk) begin
      data <= stage_data;
    end

    assign queue_data[entry] = data;
  end

  always_comb begin
    head_word  = '0;
    peek_pixel = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (read_slot == 2'(slot)) begin
        head_word = {queue_data[3 * slot + 2], queue_data[3 * slot + 1], queue_data[3 * slot]};
      end
      if (peek_slot == 2'(slot)) begin
        peek_pixel = queue_data[3 * slot][9:0];
      end
    end
  end

  assign word_ready = queue_beats >= 4'd3;
  assign peek_ready = queue_beats >= 4'd4;

endmodule
