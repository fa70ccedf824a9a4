// ============================================================================
// lane_select.sv : candidate patch selection into the lane registers
// ============================================================================

module lane_select
  import lane_order_pkg::*;
#(
  parameter  int LANES         = 6,
  localparam int GROUPS        = SLOTS / LANES,
  localparam int GROUP_BITS    = $clog2(GROUPS),
  localparam int WHITE_SAMPLES = white_samples(LANES),
  localparam int RAW_SAMPLES   = raw_samples(LANES)
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        decode_valid,
  input  logic [GROUP_BITS-1:0]       decode_group,
  input  logic [1:0]                  decode_beats,
  input  logic [8:0]                  row_present,
  input  row_residue_t                row_residue,
  input  logic [8:0]                  pixel_present,
  input  row_residue_t                pixel_residue,
  input  logic                        select_valid,
  input  logic [WHITE_SAMPLES*10-1:0] window_white,
  input  logic [RAW_SAMPLES*10-1:0]   window_raw,
  output logic [LANES*90-1:0]         cand_white,
  output logic [LANES*10-1:0]         cand_raw,
  output logic [LANES-1:0]            slot_used
);

  localparam white_mask_t WHITE_BUS = white_bus(LANES);
  localparam raw_mask_t   RAW_BUS   = raw_bus(LANES);

  // ==========================================================================
  // Lane register clock
  // ==========================================================================
  logic lane_clk;

  clock_gate lane_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    localparam int POSITIONS = position_count(LANES, lane);

    // ========================================================================
    // Slot decode
    // ========================================================================
    // Group 0 is decoded on the start beat from the row table, later groups
    // from the pixel's copy.
    logic                 used;
    logic [3:0]           row;
    logic [4:0]           column;
    logic [POSITIONS-1:0] select_next;
    logic [POSITIONS-1:0] select;

    always_comb begin
      used   = 1'b0;
      row    = '0;
      column = '0;
      for (int group = 0; group < GROUPS; group++) begin
        slot_t        slot;
        logic [8:0]   present;
        row_residue_t residue;
        logic [1:0]   beats;
        slot    = lane_slot(LANES, lane, group);
        present = (group == 0) ? row_present : pixel_present;
        residue = (group == 0) ? row_residue : pixel_residue;
        beats   = (group == 0) ? 2'd0 : decode_beats;
        if (decode_group == GROUP_BITS'(group)) begin
          for (int candidate = 0; candidate < ROWS; candidate++) begin
            if (slot.rows[candidate]) begin
              case (slot.kind)
                SLOT_LEFT, SLOT_RIGHT: begin
                  used   = present[candidate];
                  row    = 4'(candidate);
                  column = 5'(slot_base(slot.kind)) + 5'(residue[candidate]) - {2'b00, beats, 1'b0};
                end
                SLOT_FAR: begin
                  if (present[candidate] && residue[candidate] == 2'd0) begin
                    used   = 1'b1;
                    row    = 4'(candidate);
                    column = 5'(slot_base(slot.kind)) - {2'b00, beats, 1'b0};
                  end
                end
                default: ;
              endcase
            end
          end
        end
      end
    end

    for (genvar position = 0; position < POSITIONS; position++) begin : decode
      localparam logic [7:0] PLACE = lane_position(LANES, lane, position);

      assign select_next[position] = decode_valid && used && row == PLACE[7:4] && column == 5'(PLACE[3:0]);
    end

    // The select is decoded a cycle ahead, so only the multiplexer lies
    // between the window and the lane registers.
    always_ff @(posedge clk) begin
      select <= select_next;
    end

    // ========================================================================
    // Patch multiplexer
    // ========================================================================
    logic [POSITIONS-1:0][89:0] patches;
    logic [POSITIONS-1:0][9:0]  raws;
    logic [89:0]                patch_next;
    logic [9:0]                 raw_next;

    for (genvar position = 0; position < POSITIONS; position++) begin : patch
      localparam logic [7:0] PLACE  = lane_position(LANES, lane, position);
      localparam int         ROW    = int'(PLACE[7:4]);
      localparam int         COLUMN = int'(PLACE[3:0]);

      for (genvar j = 0; j < 3; j++) begin : patch_rows
        for (genvar i = 0; i < 3; i++) begin : patch_columns
          localparam int INDEX = white_index(WHITE_BUS, ROW + j, COLUMN + i);

          assign patches[position][(j*3 + i)*10 +: 10] = window_white[INDEX*10 +: 10];
        end
      end

      localparam int INDEX = raw_index(RAW_BUS, ROW, COLUMN + 1);

      assign raws[position] = window_raw[INDEX*10 +: 10];
    end

    always_comb begin
      patch_next = '0;
      raw_next   = '0;
      for (int position = 0; position < POSITIONS; position++) begin
        patch_next |= patches[position] & {90{select[position]}};
        raw_next   |= raws[position] & {10{select[position]}};
      end
    end

    // ========================================================================
    // Lane registers
    // ========================================================================
    logic [89:0] patch_held;
    logic [9:0]  raw_held;
    logic        used_held;

    always_ff @(posedge lane_clk) begin
      patch_held <= patch_next;
      raw_held   <= raw_next;
      used_held  <= |select;
    end

    assign cand_white[lane*90 +: 90] = patch_held;
    assign cand_raw[lane*10 +: 10]   = raw_held;
    assign slot_used[lane]           = used_held;
  end

endmodule
