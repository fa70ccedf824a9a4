// ============================================================================
// pixel_sequencer.sv : pixel start and slot group sequence
// ============================================================================

module pixel_sequencer
  import lane_order_pkg::*;
#(
  parameter  int LANES      = 6,
  localparam int GROUPS     = SLOTS / LANES,
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  beat_valid,
  input  logic                  beat_first,
  input  logic [1:0]            tile_pair,
  input  logic [8:0]            row_present,
  input  row_residue_t          row_residue,
  input  logic [1:0]            row_fallback_column,
  input  logic [1:0]            row_fallback_row,
  output logic                  decode_valid,
  output logic [GROUP_BITS-1:0] decode_group,
  output logic [1:0]            decode_beats,
  output logic [8:0]            pixel_present,
  output row_residue_t          pixel_residue,
  output logic                  select_valid,
  output logic                  select_first,
  output logic [1:0]            fallback_column,
  output logic [1:0]            fallback_row,
  output logic                  grp_valid,
  output logic                  grp_first,
  output logic                  grp_last
);

  // ==========================================================================
  // Beat count within the line
  // ==========================================================================
  // Beat c completes pixels 2c - 10 and 2c - 9, so tile k starts a pixel on
  // beats c >= 5 with c mod 4 = k / 2 + 1. The counters hold the next
  // beat's c mod 4 and min(c, 5).
  logic [1:0] beat_phase;
  logic [2:0] beat_fill;
  logic [1:0] start_phase;
  logic       start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_phase <= 2'd0;
      beat_fill  <= 3'd0;
    end else if (beat_valid) begin
      if (beat_first) begin
        beat_phase <= 2'd1;
        beat_fill  <= 3'd1;
      end else begin
        beat_phase <= beat_phase + 2'd1;
        beat_fill  <= (beat_fill == 3'd5) ? 3'd5 : beat_fill + 3'd1;
      end
    end
  end

  assign start_phase = tile_pair + 2'd1;
  assign start       = beat_valid && !beat_first && beat_fill == 3'd5 && beat_phase == start_phase;

  // ==========================================================================
  // Group sequence
  // ==========================================================================
  // The decode values describe the group that the lanes select in the next
  // cycle. decode_beats counts the beats that have shifted the window since
  // the start beat.
  logic [GROUP_BITS-1:0] select_group;
  logic [1:0]            select_beats;

  assign decode_valid = start || (select_valid && select_group != GROUP_BITS'(GROUPS - 1));
  assign decode_group = start ? '0 : select_group + 1'b1;
  assign decode_beats = start ? 2'd0 : select_beats + 2'(beat_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_group <= '0;
      select_beats <= 2'd0;
    end else begin
      select_valid <= decode_valid;
      select_group <= decode_group;
      select_beats <= decode_beats;
    end
  end

  assign select_first = select_valid && select_group == '0;

  // ==========================================================================
  // Pixel copy of the row table
  // ==========================================================================
  // The next line's beats can arrive while the last pixel of a line is
  // still in its groups, so each pixel keeps its own copy.
  always_ff @(posedge clk) begin
    if (start) begin
      pixel_present   <= row_present;
      pixel_residue   <= row_residue;
      fallback_column <= row_fallback_column;
      fallback_row    <= row_fallback_row;
    end
  end

  // ==========================================================================
  // Group flags at the lane registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
      grp_first <= 1'b0;
      grp_last  <= 1'b0;
    end else begin
      grp_valid <= select_valid;
      grp_first <= select_first;
      grp_last  <= select_valid && select_group == GROUP_BITS'(GROUPS - 1);
    end
  end

endmodule
