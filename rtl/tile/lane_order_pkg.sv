// ============================================================================
// lane_order_pkg.sv : slot order and window positions of the lanes
// ============================================================================

package lane_order_pkg;

  // ==========================================================================
  // Window geometry
  // ==========================================================================
  // Window position 16 holds the newest column. When pixel x starts, column
  // x + d is at position 11 + d, and each later valid beat moves it down by
  // two. Group g is selected g cycles after the start beat, so b <= g beats
  // have arrived since. The start beat is one of at most four beats in any
  // 24 / LANES cycles, so also b <= 3. Candidate (dx, dy) lies in candidate
  // row r = dy + 4. Its patch starts at position 10 + dx - 2b on white rows
  // r to r + 2, and its raw sample is on raw row r one position further.
  //
  // Row r holds the wanted color at d0 = m - 4 (m = 0..3), at d0 + 4 and,
  // for m = 0 only, at +4. These are the left, right and far slots, which
  // start at 6 + m - 2b, 10 + m - 2b and 14 - 2b. A right slot after b
  // beats reads the positions that the left slot reads after b - 2, so a
  // left slot in group 0 and its right slot in group 2 share positions 6 to
  // 13, and the far slot adds position 14. Far candidates lie in rows that
  // are equal mod 4, so one far slot can serve rows that differ mod 4.
  //
  // Six lanes: lanes 0 to 5 own rows 0, 1, 2, 6, 7, 8 with the left slot in
  // group 0, the right slot in group 2 and the far slot in group 3. Rows 3,
  // 4, 5 fill group 1: their right slots in lanes 0 to 2, which also carry
  // their far slots, and their left slots in lanes 3 to 5. A lane selects
  // from at most 16 positions. No lane reads below position 4, so positions
  // 0 to 3 hold no flip-flops.
  //
  // Eight lanes: lanes 0 to 4 own rows 0, 1, 2, 7, 8 in groups 0, 1, 2.
  // Lanes 5 to 7 own rows 3, 4, 5 in groups 0 and 2, and group 1 carries
  // row 6 and one far slot for rows 3 to 6 (15 positions at most).
  //
  // Four lanes: with six groups every lane carries two or three rows. The
  // order below needs 27, 27, 27 and 20 positions and reads down to
  // position 2.
  localparam int COLUMNS    = 17;
  localparam int WHITE_ROWS = 11;
  localparam int RAW_ROWS   = 9;
  localparam int ROWS       = 9;
  localparam int SLOTS      = 24;

  typedef logic [ROWS-1:0][1:0] row_residue_t;

  // ==========================================================================
  // Slot encoding
  // ==========================================================================
  localparam logic [1:0] SLOT_NONE  = 2'd0;
  localparam logic [1:0] SLOT_LEFT  = 2'd1;
  localparam logic [1:0] SLOT_RIGHT = 2'd2;
  localparam logic [1:0] SLOT_FAR   = 2'd3;

  typedef struct packed {
    logic [1:0]      kind;
    logic [ROWS-1:0] rows;
  } slot_t;

  function automatic slot_t left_slot(int row);
    return '{kind: SLOT_LEFT, rows: ROWS'(1) << row};
  endfunction

  function automatic slot_t right_slot(int row);
    return '{kind: SLOT_RIGHT, rows: ROWS'(1) << row};
  endfunction

  function automatic slot_t far_slot(int first, int second = -1, int third = -1, int fourth = -1);
    slot_t slot;
    slot.kind = SLOT_FAR;
    slot.rows = ROWS'(1) << first;
    if (second >= 0) slot.rows[second] = 1'b1;
    if (third >= 0) slot.rows[third] = 1'b1;
    if (fourth >= 0) slot.rows[fourth] = 1'b1;
    return slot;
  endfunction

  function automatic slot_t no_slot();
    return '{kind: SLOT_NONE, rows: '0};
  endfunction

  // ==========================================================================
  // Slot order, lane by lane, groups in order
  // ==========================================================================
  localparam slot_t ORDER_FOUR [SLOTS] = '{
    left_slot(5),         left_slot(2), left_slot(8),  far_slot(2),   right_slot(2), right_slot(8),
    right_slot(5),        left_slot(7), left_slot(3),  right_slot(7), far_slot(7),   right_slot(3),
    far_slot(3, 5, 6, 8), left_slot(0), left_slot(6),  right_slot(6), right_slot(0), far_slot(0),
    left_slot(1),         left_slot(4), right_slot(1), right_slot(4), no_slot(),     far_slot(1, 4)
  };

  localparam slot_t ORDER_SIX [SLOTS] = '{
    left_slot(0), right_slot(3), right_slot(0), far_slot(0, 3),
    left_slot(1), right_slot(4), right_slot(1), far_slot(1, 4),
    left_slot(2), right_slot(5), right_slot(2), far_slot(2, 5),
    left_slot(6), left_slot(3),  right_slot(6), far_slot(6),
    left_slot(7), left_slot(4),  right_slot(7), far_slot(7),
    left_slot(8), left_slot(5),  right_slot(8), far_slot(8)
  };

  localparam slot_t ORDER_EIGHT [SLOTS] = '{
    left_slot(0), right_slot(0),        far_slot(0),
    left_slot(1), right_slot(1),        far_slot(1),
    left_slot(2), right_slot(2),        far_slot(2),
    left_slot(7), right_slot(7),        far_slot(7),
    left_slot(8), right_slot(8),        far_slot(8),
    left_slot(3), left_slot(6),         right_slot(3),
    left_slot(4), right_slot(6),        right_slot(4),
    left_slot(5), far_slot(3, 4, 5, 6), right_slot(5)
  };

  function automatic slot_t lane_slot(int lanes, int lane, int group);
    case (lanes)
      4:       return ORDER_FOUR[lane * 6 + group];
      8:       return ORDER_EIGHT[lane * 3 + group];
      default: return ORDER_SIX[lane * 4 + group];
    endcase
  endfunction

  // ==========================================================================
  // Positions derived from the order
  // ==========================================================================
  function automatic int group_beats(int group);
    return (group < 3) ? group : 3;
  endfunction

  function automatic int slot_base(logic [1:0] kind);
    case (kind)
      SLOT_LEFT:  return 6;
      SLOT_RIGHT: return 10;
      default:    return 14;
    endcase
  endfunction

  // Patch start positions of one lane in one candidate row
  function automatic logic [COLUMNS-1:0] lane_starts(int lanes, int lane, logic [3:0] row);
    logic [COLUMNS-1:0] starts;
    slot_t              slot;
    int                 residues;
    int                 base;
    starts = '0;
    for (int group = 0; group < SLOTS / lanes; group++) begin
      slot     = lane_slot(lanes, lane, group);
      residues = (slot.kind == SLOT_FAR) ? 1 : 4;
      base     = slot_base(slot.kind);
      if (slot.kind != SLOT_NONE && slot.rows[row]) begin
        for (int beats = 0; beats <= group_beats(group); beats++) begin
          for (int residue = 0; residue < residues; residue++) begin
            starts[base + residue - 2 * beats] = 1'b1;
          end
        end
      end
    end
    return starts;
  endfunction

  function automatic int position_count(int lanes, int lane);
    logic [COLUMNS-1:0] starts;
    int                 count;
    count = 0;
    for (int row = 0; row < ROWS; row++) begin
      starts = lane_starts(lanes, lane, 4'(row));
      for (int column = 0; column < COLUMNS; column++) begin
        count += int'(starts[column]);
      end
    end
    return count;
  endfunction

  // Position number index of a lane, as {row, start column}, rows first
  function automatic logic [7:0] lane_position(int lanes, int lane, int index);
    logic [COLUMNS-1:0] starts;
    int                 count;
    logic [7:0]         position;
    count    = 0;
    position = '0;
    for (int row = 0; row < ROWS; row++) begin
      starts = lane_starts(lanes, lane, 4'(row));
      for (int column = 0; column < COLUMNS; column++) begin
        if (starts[column]) begin
          if (count == index) begin
            position = {4'(row), 4'(column)};
          end
          count++;
        end
      end
    end
    return position;
  endfunction

  // ==========================================================================
  // Window samples that are read
  // ==========================================================================
  // The target patch is read at positions 10 to 12 and the fallback sample
  // at rows 2 to 5 of positions 10 to 12, both when the pixel starts.
  function automatic logic [COLUMNS-1:0] white_reads(int lanes, int white_row);
    logic [COLUMNS-1:0] reads;
    logic [COLUMNS-1:0] starts;
    reads = '0;
    if (white_row >= 4 && white_row <= 6) begin
      reads[12:10] = 3'b111;
    end
    for (int lane = 0; lane < lanes; lane++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (white_row >= row && white_row <= row + 2) begin
          starts = lane_starts(lanes, lane, 4'(row));
          reads |= starts | (starts << 1) | (starts << 2);
        end
      end
    end
    return reads;
  endfunction

  function automatic logic [COLUMNS-1:0] raw_reads(int lanes, int raw_row);
    logic [COLUMNS-1:0] reads;
    reads = '0;
    if (raw_row >= 2 && raw_row <= 5) begin
      reads[12:10] = 3'b111;
    end
    for (int lane = 0; lane < lanes; lane++) begin
      reads |= lane_starts(lanes, lane, 4'(raw_row)) << 1;
    end
    return reads;
  endfunction

  // A sample is stored where it is read and wherever it passes on the way
  // down from its entry at position 15 or 16.
  function automatic logic [COLUMNS-1:0] stored_positions(logic [COLUMNS-1:0] reads);
    logic [COLUMNS-1:0] keep;
    keep = reads;
    for (int column = 2; column < COLUMNS; column++) begin
      keep[column] = keep[column] | keep[column - 2];
    end
    return keep;
  endfunction

  // ==========================================================================
  // Stored samples and their place on the window bus
  // ==========================================================================
  // The window bus carries the samples that are read, row by row and oldest
  // position first, 10 bits each.
  typedef logic [WHITE_ROWS-1:0][COLUMNS-1:0] white_mask_t;
  typedef logic [RAW_ROWS-1:0][COLUMNS-1:0]   raw_mask_t;

  function automatic white_mask_t white_bus(int lanes);
    white_mask_t mask;
    for (int row = 0; row < WHITE_ROWS; row++) begin
      mask[row] = white_reads(lanes, row);
    end
    return mask;
  endfunction

  function automatic raw_mask_t raw_bus(int lanes);
    raw_mask_t mask;
    for (int row = 0; row < RAW_ROWS; row++) begin
      mask[row] = raw_reads(lanes, row);
    end
    return mask;
  endfunction

  function automatic white_mask_t white_kept(int lanes);
    white_mask_t mask;
    for (int row = 0; row < WHITE_ROWS; row++) begin
      mask[row] = stored_positions(white_reads(lanes, row));
    end
    return mask;
  endfunction

  function automatic raw_mask_t raw_kept(int lanes);
    raw_mask_t mask;
    for (int row = 0; row < RAW_ROWS; row++) begin
      mask[row] = stored_positions(raw_reads(lanes, row));
    end
    return mask;
  endfunction

  function automatic int white_index(white_mask_t bus, int row, int position);
    int index;
    index = 0;
    for (int earlier = 0; earlier < row * COLUMNS + position; earlier++) begin
      index += int'(bus[earlier / COLUMNS][earlier % COLUMNS]);
    end
    return index;
  endfunction

  function automatic int raw_index(raw_mask_t bus, int row, int position);
    int index;
    index = 0;
    for (int earlier = 0; earlier < row * COLUMNS + position; earlier++) begin
      index += int'(bus[earlier / COLUMNS][earlier % COLUMNS]);
    end
    return index;
  endfunction

  function automatic int white_samples(int lanes);
    return white_index(white_bus(lanes), WHITE_ROWS, 0);
  endfunction

  function automatic int raw_samples(int lanes);
    return raw_index(raw_bus(lanes), RAW_ROWS, 0);
  endfunction

endpackage
