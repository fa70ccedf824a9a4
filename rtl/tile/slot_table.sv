// ============================================================================
// slot_table.sv : wanted-color columns and fallback of a row
// ============================================================================

module slot_table
  import lane_order_pkg::*;
(
  input  logic         clk,
  input  logic         update,
  input  logic [1:0]   row_phase,
  input  logic [1:0]   tile_column,
  input  logic [1:0]   cfa_x,
  input  logic [1:0]   cfa_y,
  input  logic         bayer_x,
  input  logic         bayer_y,
  output logic [8:0]   row_present,
  output row_residue_t row_residue,
  output logic [1:0]   fallback_column,
  output logic [1:0]   fallback_row
);

  // ==========================================================================
  // Wanted color and CFA phase of the target
  // ==========================================================================
  logic       bayer_column;
  logic       bayer_row;
  logic       wanted_green;
  logic       wanted_red;
  logic       wanted_blue;
  logic [1:0] target_u;
  logic [1:0] target_v;
  logic [1:0] site;

  assign bayer_column = tile_column[0] ^ bayer_x;
  assign bayer_row    = row_phase[0] ^ bayer_y;
  assign wanted_green = bayer_column ^ bayer_row;
  assign wanted_red   = !bayer_column && !bayer_row;
  assign wanted_blue  = bayer_column && bayer_row;
  assign target_u     = tile_column + cfa_x;
  assign target_v     = row_phase + cfa_y;
  assign site         = wanted_green ? 2'd3 : 2'd1;

  // ==========================================================================
  // Candidate rows
  // ==========================================================================
  // Row r is dy = r - 4. The wanted color sits where u + v = site (mod 4),
  // and red and blue only on rows of their own v parity.
  logic [8:0]   present_next;
  row_residue_t residue_next;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic [1:0] row_v;
      row_v               = target_v + 2'(row);
      present_next[row]   = wanted_green || (wanted_red && !row_v[0]) || (wanted_blue && row_v[0]);
      residue_next[row]   = site - row_v - target_u;
    end
  end

  // ==========================================================================
  // Fallback candidate
  // ==========================================================================
  // Offsets in nearest-first order (dx^2 + dy^2, then dy, then dx). Every
  // phase has a candidate among them.
  localparam int FALLBACKS = 10;
  localparam int FALLBACK_DX [FALLBACKS] = '{0,  0, -1, 1, 0, -1,  1, -1, 1,  0};
  localparam int FALLBACK_DY [FALLBACKS] = '{0, -1,  0, 0, 1, -1, -1,  1, 1, -2};

  logic [1:0] fallback_column_next;
  logic [1:0] fallback_row_next;

  always_comb begin
    fallback_column_next = 2'd1;
    fallback_row_next    = 2'd2;
    for (int index = FALLBACKS - 1; index >= 0; index--) begin
      int row;
      row = 4 + FALLBACK_DY[index];
      if (present_next[row] && residue_next[row] == 2'(FALLBACK_DX[index])) begin
        fallback_column_next = 2'(FALLBACK_DX[index] + 1);
        fallback_row_next    = 2'(FALLBACK_DY[index] + 2);
      end
    end
  end

  // ==========================================================================
  // Row table register
  // ==========================================================================
  // Loaded on every beat, so it holds the current line's row when a pixel
  // starts on beat 5 or later.
  always_ff @(posedge clk) begin
    if (update) begin
      row_present     <= present_next;
      row_residue     <= residue_next;
      fallback_column <= fallback_column_next;
      fallback_row    <= fallback_row_next;
    end
  end

endmodule
