// ============================================================================
// cfg_replay.sv : curve and phase replay to the tiles
// ============================================================================

module cfg_replay (
  input  logic         clk,
  input  logic         core_rst_n,

  // Frame and tiles
  input  logic         frame_start,
  input  logic         tiles_idle,

  // Registers
  input  logic         commit_pending,
  input  logic [5:0]   phase,
  input  logic [3:0]   committed_shift,
  input  logic [127:0] committed_curve,
  output logic         replay_busy,
  output logic         replay_done,

  // Tile configuration bus
  output logic         cfg_write,
  output logic [4:0]   cfg_addr,
  output logic [7:0]   cfg_data
);

  localparam logic [4:0] INDEX_SHIFT = 5'd16;
  localparam logic [4:0] INDEX_PHASE = 5'd17;

  logic       waiting;
  logic       sending;
  logic [4:0] index;
  logic       last;
  logic [5:0] phase_sampled;
  logic [7:0] entry_data;

  // Sequence
  assign last        = (index == INDEX_PHASE);
  assign replay_busy = waiting | sending;
  assign replay_done = sending & last;

  // A replay with the curve starts at entry 0, a phase-only replay at the
  // phase entry. The choice is made when sending starts, because a commit
  // performed in the start-of-frame cycle lands a cycle later, and a
  // phase-only replay chosen before it would clear it unsent. A new start
  // of frame restarts the sequence.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      waiting   <= 1'b0;
      sending   <= 1'b0;
      index     <= INDEX_PHASE;
      cfg_write <= 1'b0;
    end else begin
      waiting   <= frame_start | (waiting & ~tiles_idle);
      sending   <= ~frame_start & ((waiting & tiles_idle) | (sending & ~last));
      cfg_write <= sending;
      if (waiting & tiles_idle) begin
        index <= commit_pending ? 5'd0 : INDEX_PHASE;
      end else if (sending & ~last) begin
        index <= index + 5'd1;
      end
    end
  end

  // Phase as loaded at the start of frame
  always_ff @(posedge clk) begin
    if (frame_start) begin
      phase_sampled <= phase;
    end
  end

  // Bus data
  always_comb begin
    entry_data = committed_curve[8*index[3:0] +: 8];
    if (index == INDEX_SHIFT) begin
      entry_data = {4'd0, committed_shift};
    end else if (index == INDEX_PHASE) begin
      entry_data = {2'd0, phase_sampled};
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= index;
    cfg_data <= entry_data;
  end

endmodule
