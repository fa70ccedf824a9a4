// ============================================================================
// column_gearbox.sv : column and row choice of one column beat
// ============================================================================

module column_gearbox (
  input  logic [9:0][119:0]   read_pixels,
  input  logic [9:0][19:0]    read_prev,
  input  logic [5:0][9:0]     bypass_white,
  input  logic [9:0]          bypass_prev,
  input  logic [13:0]         column_select,
  input  logic [10:0][10:0]   white_select,
  input  logic [8:0][9:0]     raw_select,
  output logic [219:0]        col_white,
  output logic [179:0]        col_raw
);

  logic [3:0]        raw_older;
  logic [3:0]        white_older;
  logic [2:0]        raw_newer;
  logic [2:0]        white_newer;
  logic [10:0][1:0][9:0] channel_white;
  logic [9:0][1:0][9:0]  channel_raw;

  assign raw_older   = column_select[3:0];
  assign white_older = column_select[7:4];
  assign raw_newer   = column_select[10:8];
  assign white_newer = column_select[13:11];

  // --------------------------------------------------------------------------
  // Column choice in each channel
  // --------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < 10; k++) begin
      channel_raw[k][0] = ({10{raw_older[0]}} & read_prev[k][9:0])
                        | ({10{raw_older[1]}} & read_pixels[k][29:20])
                        | ({10{raw_older[2]}} & read_pixels[k][69:60])
                        | ({10{raw_older[3]}} & read_pixels[k][109:100]);
      channel_raw[k][1] = ({10{raw_newer[0]}} & read_pixels[k][9:0])
                        | ({10{raw_newer[1]}} & read_pixels[k][49:40])
                        | ({10{raw_newer[2]}} & read_pixels[k][89:80]);
      channel_white[k][0] = ({10{white_older[0]}} & read_prev[k][19:10])
                          | ({10{white_older[1]}} & read_pixels[k][39:30])
                          | ({10{white_older[2]}} & read_pixels[k][79:70])
                          | ({10{white_older[3]}} & read_pixels[k][119:110]);
      channel_white[k][1] = ({10{white_newer[0]}} & read_pixels[k][19:10])
                          | ({10{white_newer[1]}} & read_pixels[k][59:50])
                          | ({10{white_newer[2]}} & read_pixels[k][99:90]);
    end
    channel_white[10][0] = ({10{white_older[0]}} & bypass_prev)
                         | ({10{white_older[1]}} & bypass_white[1])
                         | ({10{white_older[2]}} & bypass_white[3])
                         | ({10{white_older[3]}} & bypass_white[5]);
    channel_white[10][1] = ({10{white_newer[0]}} & bypass_white[0])
                         | ({10{white_newer[1]}} & bypass_white[2])
                         | ({10{white_newer[2]}} & bypass_white[4]);
  end

  // --------------------------------------------------------------------------
  // Row choice, eleven white and nine raw window rows
  // --------------------------------------------------------------------------
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int r = 0; r < 11; r++) begin
        col_white[(11 * j + r) * 10 +: 10] = '0;
        for (int k = 0; k < 11; k++) begin
          col_white[(11 * j + r) * 10 +: 10] = col_white[(11 * j + r) * 10 +: 10]
                                             | ({10{white_select[r][k]}} & channel_white[k][j]);
        end
      end
      for (int r = 0; r < 9; r++) begin
        col_raw[(9 * j + r) * 10 +: 10] = '0;
        for (int k = 0; k < 10; k++) begin
          col_raw[(9 * j + r) * 10 +: 10] = col_raw[(9 * j + r) * 10 +: 10]
                                          | ({10{raw_select[r][k]}} & channel_raw[k][j]);
        end
      end
    end
  end

endmodule
