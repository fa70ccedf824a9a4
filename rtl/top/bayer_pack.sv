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

  assign transfer = valid_q && m_axis_tready;
  assign pop      = not_empty && (!valid_q || m_axis_tready);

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
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q      <= 1'b0;
      user_q       <= 1'b0;
      last_q       <= 1'b0;
      frame_last_q <= 1'b0;
    end else if (pop) begin
      valid_q      <= 1'b1;
      user_q       <= frame_first;
      last_q       <= line_end;
      frame_last_q <= frame_end;
    end else if (transfer) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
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
