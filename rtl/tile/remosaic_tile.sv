// ============================================================================
// remosaic_tile.sv : remosaic tile, one pixel column in eight
// ============================================================================

module remosaic_tile
  import lane_order_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         col_valid,
  input  logic         col_first,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         col_last,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   col_row_phase,
  input  logic [219:0] col_white,
  input  logic [179:0] col_raw,
  input  logic         cfg_write,
  input  logic [4:0]   cfg_addr,
  input  logic [7:0]   cfg_data,
  input  logic [2:0]   tile_index,
  output logic         pix_valid,
  output logic [9:0]   pix_data,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out
);

  localparam int          GROUPS        = SLOTS / LANES;
  localparam int          GROUP_BITS    = $clog2(GROUPS);
  localparam int          WHITE_SAMPLES = white_samples(LANES);
  localparam int          RAW_SAMPLES   = raw_samples(LANES);
  localparam white_mask_t WHITE_BUS     = white_bus(LANES);
  localparam raw_mask_t   RAW_BUS       = raw_bus(LANES);

  // ==========================================================================
  // North edge input registers
  // ==========================================================================
  // col_last is not needed, because the beat count alone places the pixels.
  // test_mode and scan_in serve the scan chains stitched after placement.
  logic         beat_valid;
  logic         beat_first;
  logic [1:0]   beat_row_phase;
  logic [219:0] beat_white;
  logic [179:0] beat_raw;
  logic         config_write;
  logic [4:0]   config_address;
  logic [7:0]   config_data;
  logic [2:0]   tile_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      config_write <= 1'b0;
    end else begin
      beat_valid   <= col_valid;
      config_write <= cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    config_address <= cfg_addr;
    config_data    <= cfg_data;
    tile_number    <= tile_index;
  end

  // The beat registers are clocked on valid beats only. Their gate takes
  // its enable straight from col_valid, so the port's input delay and the
  // gate's setup share that path.
  logic beat_clk;

  clock_gate beat_gate (
    .clk         (clk),
    .enable      (col_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first     <= col_first;
    beat_row_phase <= col_row_phase;
    beat_white     <= col_white;
    beat_raw       <= col_raw;
  end

  assign scan_out = 2'b00;

  // ==========================================================================
  // Configuration copy
  // ==========================================================================
  logic [127:0] curve;
  logic [3:0]   shift;
  logic [1:0]   cfa_x;
  logic [1:0]   cfa_y;
  logic         bayer_x;
  logic         bayer_y;

  tile_config configuration (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_write (config_write),
    .cfg_addr  (config_address),
    .cfg_data  (config_data),
    .curve     (curve),
    .shift     (shift),
    .cfa_x     (cfa_x),
    .cfa_y     (cfa_y),
    .bayer_x   (bayer_x),
    .bayer_y   (bayer_y)
  );

  // ==========================================================================
  // Window
  // ==========================================================================
  logic [WHITE_SAMPLES*10-1:0] window_white;
  logic [RAW_SAMPLES*10-1:0]   window_raw;

  tile_window #(
    .LANES (LANES)
  ) window (
    .clk          (clk),
    .scan_en      (scan_en),
    .shift        (beat_valid),
    .even_tile    (!tile_number[0]),
    .col_white    (beat_white),
    .col_raw      (beat_raw),
    .window_white (window_white),
    .window_raw   (window_raw)
  );

  // ==========================================================================
  // Row table and pixel sequence
  // ==========================================================================
  logic [8:0]            row_present;
  row_residue_t          row_residue;
  logic [1:0]            row_fallback_column;
  logic [1:0]            row_fallback_row;
  logic                  decode_valid;
  logic [GROUP_BITS-1:0] decode_group;
  logic [1:0]            decode_beats;
  logic [8:0]            pixel_present;
  row_residue_t          pixel_residue;
  logic                  select_valid;
  logic                  select_first;
  logic [1:0]            fallback_column;
  logic [1:0]            fallback_row;
  logic                  grp_valid;
  logic                  grp_first;
  logic                  grp_last;

  slot_table rows (
    .clk             (clk),
    .update          (beat_valid),
    .row_phase       (beat_row_phase),
    .tile_column     (tile_number[1:0]),
    .cfa_x           (cfa_x),
    .cfa_y           (cfa_y),
    .bayer_x         (bayer_x),
    .bayer_y         (bayer_y),
    .row_present     (row_present),
    .row_residue     (row_residue),
    .fallback_column (row_fallback_column),
    .fallback_row    (row_fallback_row)
  );

  pixel_sequencer #(
    .LANES (LANES)
  ) sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .beat_valid          (beat_valid),
    .beat_first          (beat_first),
    .tile_pair           (tile_number[2:1]),
    .row_present         (row_present),
    .row_residue         (row_residue),
    .row_fallback_column (row_fallback_column),
    .row_fallback_row    (row_fallback_row),
    .decode_valid        (decode_valid),
    .decode_group        (decode_group),
    .decode_beats        (decode_beats),
    .pixel_present       (pixel_present),
    .pixel_residue       (pixel_residue),
    .select_valid        (select_valid),
    .select_first        (select_first),
    .fallback_column     (fallback_column),
    .fallback_row        (fallback_row),
    .grp_valid           (grp_valid),
    .grp_first           (grp_first),
    .grp_last            (grp_last)
  );

  // ==========================================================================
  // Candidate selection, target and fallback
  // ==========================================================================
  logic [LANES-1:0]    slot_used;
  logic [LANES*90-1:0] cand_white;
  logic [LANES*10-1:0] cand_raw;
  logic [89:0]         tgt_white;
  logic [9:0]          fallback_raw;

  // Target patch rows and fallback rows at positions 10 to 12
  logic [2:0][2:0][9:0] center_white;
  logic [2:0][3:0][9:0] center_raw;

  for (genvar column = 0; column < 3; column++) begin : center
    for (genvar row = 0; row < 3; row++) begin : white_rows
      localparam int INDEX = white_index(WHITE_BUS, 4 + row, 10 + column);

      assign center_white[column][row] = window_white[INDEX*10 +: 10];
    end
    for (genvar row = 0; row < 4; row++) begin : raw_rows
      localparam int INDEX = raw_index(RAW_BUS, 2 + row, 10 + column);

      assign center_raw[column][row] = window_raw[INDEX*10 +: 10];
    end
  end

  lane_select #(
    .LANES (LANES)
  ) selection (
    .clk           (clk),
    .scan_en       (scan_en),
    .decode_valid  (decode_valid),
    .decode_group  (decode_group),
    .decode_beats  (decode_beats),
    .row_present   (row_present),
    .row_residue   (row_residue),
    .pixel_present (pixel_present),
    .pixel_residue (pixel_residue),
    .select_valid  (select_valid),
    .window_white  (window_white),
    .window_raw    (window_raw),
    .cand_white    (cand_white),
    .cand_raw      (cand_raw),
    .slot_used     (slot_used)
  );

  target_capture target (
    .clk             (clk),
    .scan_en         (scan_en),
    .capture         (select_first),
    .fallback_column (fallback_column),
    .fallback_row    (fallback_row),
    .center_white    (center_white),
    .center_raw      (center_raw),
    .tgt_white       (tgt_white),
    .fallback_raw    (fallback_raw)
  );

  // ==========================================================================
  // Lanes, sums and normalization
  // ==========================================================================
  tile_datapath #(
    .LANES (LANES)
  ) datapath (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .curve        (curve),
    .shift        (shift),
    .grp_valid    (grp_valid),
    .grp_first    (grp_first),
    .grp_last     (grp_last),
    .slot_used    (slot_used),
    .tgt_white    (tgt_white),
    .cand_white   (cand_white),
    .cand_raw     (cand_raw),
    .fallback_raw (fallback_raw),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data)
  );

endmodule
