// ============================================================================
// bayer_pack.sv : output stream register, framing and frame status
// ============================================================================

module bayer_pack (
  input  logic          clk,
  input  logic          rst_n,

  // FIFO head
  input  logic          not_empty,
  input  logic [19:0]   head_data,
  output logic          pop,

  // Geometry of the newest frame
  input  logic [9:0]    last_pair,
  input  logic [12:0]   last_row,

  // Output stream
  output logic [31:0]   m_axis_tdata,
  output logic          m_axis_tvalid,
  output logic          m_axis_tuser,
  output logic          m_axis_tlast,
  input  logic          m_axis_tready,

  // Frame status
  input  logic          frame_start,
  output logic          frame_done,
  output logic          frame_busy
);

  logic         valid_q;
  logic         user_q;
  logic         last_q;
  logic         frame_last_q;
  logic [19:0]  data_q;
  logic         skid_valid;
  logic         skid_user;
  logic         skid_last;
  logic         skid_frame_last;
  logic [19:0]  skid_data;
  logic         load_output;
  logic         transfer;
  logic         popped;
  logic [9:0]   pair;
  logic [12:0]  row;
  logic [9:0]   frame_last_pair;
  logic [12:0]  frame_last_row;
  logic         count_line_end;
  logic         count_last_row;
  logic         count_frame_end;
  logic         frame_first;
  logic         line_end;
  logic         frame_end;
  logic [1:0]   frames;

  // The FIFO is popped whenever the skid register is free, so m_axis_tready
  // reaches only the output and skid registers, beside the south pins, and
  // not the FIFO's read side
  assign transfer    = valid_q && m_axis_tready;
  assign pop         = not_empty && !skid_valid;
  assign load_output = !valid_q || m_axis_tready;

  // --------------------------------------------------------------------------
  // Beat position in the output frame
  // --------------------------------------------------------------------------
  // The counters follow the pops a cycle late, so no adder sits behind
  // m_axis_tready. A beat read now is one past the count when the previous
  // cycle popped. A frame's geometry is taken with its first output beat,
  // because the next frame may start while this one still drains.
  assign count_line_end  = pair == frame_last_pair;
  assign count_last_row  = row == frame_last_row;
  assign count_frame_end = count_line_end && count_last_row;

  always_comb begin
    if (popped) begin
      frame_first = count_frame_end;
      line_end    = !count_line_end && pair + 10'd1 == frame_last_pair;
      frame_end   = line_end && count_last_row;
    end else begin
      frame_first = pair == 10'd0 && row == 13'd0;
      line_end    = count_line_end;
      frame_end   = count_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped          <= 1'b0;
      pair            <= '0;
      row             <= '0;
      frame_last_pair <= 10'd767;
      frame_last_row  <= 13'd6143;
    end else begin
      popped <= pop;
      if (pop && frame_first) begin
        frame_last_pair <= last_pair;
        frame_last_row  <= last_row;
      end
      if (popped) begin
        if (count_line_end) begin
          pair <= '0;
          row  <= count_last_row ? 13'd0 : row + 13'd1;
        end else begin
          pair <= pair + 10'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------------
  // A beat popped while the output register holds a stalled beat waits in
  // the skid register, which then moves up on the next transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q      <= 1'b0;
      user_q       <= 1'b0;
      last_q       <= 1'b0;
      frame_last_q <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (skid_valid) begin
      if (m_axis_tready) begin
        user_q       <= skid_user;
        last_q       <= skid_last;
        frame_last_q <= skid_frame_last;
        skid_valid   <= 1'b0;
      end
    end else if (pop) begin
      if (load_output) begin
        valid_q      <= 1'b1;
        user_q       <= frame_first;
        last_q       <= line_end;
        frame_last_q <= frame_end;
      end else begin
        skid_valid <= 1'b1;
      end
    end else if (transfer) begin
      valid_q <= 1'b0;
    end
  end

  // Every popped beat is written to the skid register, so that its enable
  // does not wait for m_axis_tready
  always_ff @(posedge clk) begin
    if (pop) begin
      skid_user       <= frame_first;
      skid_last       <= line_end;
      skid_frame_last <= frame_end;
      skid_data       <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid && m_axis_tready) begin
      data_q <= skid_data;
    end else if (pop && load_output) begin
      data_q <= head_data;
    end
  end

  // Valid falls with the reset itself rather than at the edge that clears the flop
  assign m_axis_tvalid = valid_q && rst_n;
  assign m_axis_tdata  = {6'd0, data_q[19:10], 6'd0, data_q[9:0]};
  assign m_axis_tuser  = user_q;
  assign m_axis_tlast  = last_q;

  // --------------------------------------------------------------------------
  // Frame status
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      frames     <= '0;
    end else begin
      frame_done <= transfer && frame_last_q;
      frames     <= frames + {1'b0, frame_start} - {1'b0, frame_done};
    end
  end

  assign frame_busy = frames != 2'd0;

endmodule
