// ============================================================================
// line_buffer_schedule.sv : column beat issue, SRAM slots and selects
// ============================================================================

module line_buffer_schedule (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Frame
  input  logic                frame_start,
  input  logic [7:0]          last_word,
  input  logic [12:0]         last_row,
  input  logic                cfa_parity,
  input  logic                left_overlap,
  input  logic                right_overlap,
  output logic                flush_done,

  // Issue conditions
  input  logic                word_ready,
  input  logic                peek_ready,
  input  logic                credit_ok,
  input  logic                pace_ok,
  output logic                word_pop,
  output logic                produce,
  output logic                claim,
  output logic                launch_issue,

  // Incoming row, for the white interpolation
  output logic                word_first,
  output logic                word_last,
  output logic                row_first,
  output logic                row_parity,
  output logic                bypass_load,
  output logic [9:0]          upper_select,
  output logic                upper_load,

  // SRAM pins
  output logic [9:0]          ram_ce,
  output logic [9:0]          ram_we,
  output logic [7:0]          ram_addr,
  output logic                ram_read,

  // Launch stage
  output logic                beat_valid,
  output logic                beat_first,
  output logic                beat_last,
  output logic [13:0]         column_select,
  output logic [1:0]          row_phase,
  output logic [10:0][10:0]   white_select,
  output logic [8:0][9:0]     raw_select
);

  typedef enum logic [3:0] {
    KIND_L0, KIND_L1, KIND_L2, KIND_M0, KIND_M1, KIND_M2, KIND_R0, KIND_R1, KIND_R2
  } kind_t;

  typedef enum logic [1:0] {
    BAND_FILL, BAND_TOP, BAND_MID, BAND_FLUSH
  } band_t;

  logic         active;
  kind_t        kind;
  logic [7:0]   word;
  band_t        band;
  logic [2:0]   band_index;
  logic [12:0]  row;
  logic [3:0]   buffer_index;
  logic [9:0]   row_buffer;
  logic [1:0]   output_phase;

  logic         word_start;
  logic         input_line;
  logic         launch_line;
  logic         producing;
  logic         cropped;
  logic         sending;
  logic         data_ok;
  logic         issue;

  logic         s0_valid;
  logic         s0_launch;
  logic         s0_line_start;
  logic         s0_write;
  logic         s0_last_word;
  logic [7:0]   s0_word;
  kind_t        s0_kind;
  logic         s1_valid;
  logic         s1_launch;
  logic         s1_line_start;
  logic         s1_write;
  logic         s1_last_word;
  logic [7:0]   s1_word;
  kind_t        s1_kind;
  logic [9:0]   upper_buffer;

  logic         select_clk;
  logic         select_load;
  logic [10:0][10:0] white_select_next;
  logic [8:0][9:0]   raw_select_next;

  // --------------------------------------------------------------------------
  // Issue decision
  // --------------------------------------------------------------------------
  assign word_start  = kind == KIND_L0 || kind == KIND_M0;
  assign input_line  = band != BAND_FLUSH;
  assign launch_line = band != BAND_FILL;
  assign producing   = launch_line && word != 8'd0;
  assign data_ok     = !(word_start && input_line) || (word_ready && (peek_ready || word == last_word));

  // Word 1 completes pixels 0 to 5 and R0 to R2 the last six, so a beat
  // whose pair falls in an overlap needs no FIFO credit
  assign cropped     = (left_overlap && word == 8'd1) || (right_overlap && (kind == KIND_R0 || kind == KIND_R1 || kind == KIND_R2));
  assign sending     = producing && !cropped;

  assign issue        = active && data_ok && (credit_ok || !sending) && (pace_ok || !launch_line);
  assign word_pop     = issue && word_start && input_line;
  assign produce      = issue && producing;
  assign claim        = issue && sending;
  assign launch_issue = issue && launch_line;
  assign flush_done   = issue && kind == KIND_R2 && band == BAND_FLUSH && band_index == 3'd4;

  assign word_first   = word == 8'd0;
  assign word_last    = word == last_word;
  assign row_first    = band == BAND_FILL && band_index == 3'd0;
  assign row_parity   = row[0] ^ cfa_parity;
  assign upper_buffer = {row_buffer[0], row_buffer[9:1]};

  // --------------------------------------------------------------------------
  // Beat sequence of a line
  // --------------------------------------------------------------------------
  // L0 L1 L2 M1 M2 carry word 0 and the left padding, each further word is
  // M0 M1 M2, and R0 R1 R2 pad the right end from the last word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      kind         <= KIND_L0;
      word         <= '0;
      band         <= BAND_FILL;
      band_index   <= '0;
      row          <= '0;
      buffer_index <= '0;
      row_buffer   <= 10'd1;
      output_phase <= 2'd3;
    end else if (frame_start) begin
      active       <= 1'b1;
      kind         <= KIND_L0;
      word         <= '0;
      band         <= BAND_FILL;
      band_index   <= '0;
      row          <= '0;
      buffer_index <= '0;
      row_buffer   <= 10'd1;
      output_phase <= 2'd3;
    end else if (issue) begin
      case (kind)
        KIND_L0: kind <= KIND_L1;
        KIND_L1: kind <= KIND_L2;
        KIND_L2: kind <= KIND_M1;
        KIND_M0: kind <= KIND_M1;
        KIND_M1: kind <= KIND_M2;
        KIND_R0: kind <= KIND_R1;
        KIND_R1: kind <= KIND_R2;
        KIND_M2: begin
          if (word == last_word) begin
            kind <= KIND_R0;
          end else begin
            kind <= KIND_M0;
            word <= word + 8'd1;
          end
        end
        default: begin
          kind         <= KIND_L0;
          word         <= '0;
          row          <= row + 13'd1;
          buffer_index <= buffer_index == 4'd9 ? 4'd0 : buffer_index + 4'd1;
          row_buffer   <= {row_buffer[8:0], row_buffer[9]};
          output_phase <= output_phase + 2'd1;
          band_index   <= band_index + 3'd1;
          case (band)
            BAND_FILL: begin
              if (band_index == 3'd4) begin
                band       <= BAND_TOP;
                band_index <= '0;
              end
            end
            BAND_TOP: begin
              if (band_index == 3'd4) begin
                band <= BAND_MID;
              end
            end
            BAND_MID: begin
              if (row == last_row) begin
                band       <= BAND_FLUSH;
                band_index <= '0;
              end
            end
            default: begin
              if (band_index == 3'd4) begin
                active <= 1'b0;
              end
            end
          endcase
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Beat pipeline to the launch register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid   <= 1'b0;
      s1_valid   <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      s0_valid   <= issue;
      s1_valid   <= s0_valid;
      beat_valid <= s1_valid && s1_launch;
    end
  end

  always_ff @(posedge clk) begin
    s0_launch     <= launch_line;
    s0_line_start <= kind == KIND_L0;
    s0_write      <= word_start && input_line;
    s0_last_word  <= word == last_word;
    s0_word       <= word;
    s0_kind       <= kind;
    s1_launch     <= s0_launch;
    s1_line_start <= s0_line_start;
    s1_write      <= s0_write;
    s1_last_word  <= s0_last_word;
    s1_word       <= s0_word;
    s1_kind       <= s0_kind;
    beat_first    <= s1_kind == KIND_L0;
    beat_last     <= s1_kind == KIND_R2;
  end

  // Column choice: {white j1, raw j1, white j0, raw j0}, j0 from {prev5, 1, 3, 5}, j1 from {0, 2, 4}
  always_ff @(posedge clk) begin
    case (s1_kind)
      KIND_L0: column_select <= {3'b100, 3'b001, 4'b1000, 4'b0100};
      KIND_L1: column_select <= {3'b010, 3'b010, 4'b0100, 4'b0010};
      KIND_L2: column_select <= {3'b001, 3'b001, 4'b0010, 4'b0100};
      KIND_M0: column_select <= {3'b001, 3'b001, 4'b0001, 4'b0001};
      KIND_M1: column_select <= {3'b010, 3'b010, 4'b0010, 4'b0010};
      KIND_M2: column_select <= {3'b100, 3'b100, 4'b0100, 4'b0100};
      KIND_R0: column_select <= {3'b100, 3'b010, 4'b1000, 4'b1000};
      KIND_R1: column_select <= {3'b010, 3'b100, 4'b0100, 4'b0100};
      default: column_select <= {3'b001, 3'b010, 4'b0010, 4'b1000};
    endcase
  end

  // --------------------------------------------------------------------------
  // SRAM slots
  // --------------------------------------------------------------------------
  // A slot drives the pins on three consecutive edges: all ten buffers are
  // read at the word, the upper row's buffer is read once more one word
  // ahead, and the incoming row's buffer is written at the word. The extra
  // read gives the white interpolation its upper samples a slot early, so
  // its adder starts from a register and not from the SRAM output. The
  // last word of a line reads word 0 of the row just written, the upper
  // row of the next line.
  assign bypass_load = s1_valid && s1_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce   <= '0;
      ram_we   <= '0;
      ram_read <= 1'b0;
    end else if (issue && word_start) begin
      ram_ce   <= '1;
      ram_we   <= '0;
      ram_read <= 1'b1;
    end else if (s0_valid && s0_write) begin
      ram_ce   <= s0_last_word ? row_buffer : upper_buffer;
      ram_we   <= '0;
      ram_read <= 1'b0;
    end else if (bypass_load) begin
      ram_ce   <= row_buffer;
      ram_we   <= row_buffer;
      ram_read <= 1'b0;
    end else begin
      ram_ce   <= '0;
      ram_we   <= '0;
      ram_read <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && word_start) begin
      ram_addr <= word;
    end else if (s0_valid && s0_write) begin
      ram_addr <= s0_last_word ? 8'd0 : s0_word + 8'd1;
    end else if (bypass_load) begin
      ram_addr <= s1_word;
    end
  end

  // The extra read's word arrives one edge after the bypass load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_load <= 1'b0;
    end else begin
      upper_load <= bypass_load;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_load) begin
      upper_select <= s1_last_word ? row_buffer : upper_buffer;
    end
  end

  // --------------------------------------------------------------------------
  // Row selects, loaded with the first beat of each line
  // --------------------------------------------------------------------------
  // Source 10 is the incoming row. Rows beyond the frame are mirrored for
  // white and translated by four for raw, so they map onto other buffers.
  function automatic logic [3:0] wrap(input logic [3:0] base, input logic [3:0] offset);
    logic [4:0] sum;
    sum = {1'b0, base} + {1'b0, offset};
    return sum >= 5'd10 ? 4'(sum - 5'd10) : 4'(sum);
  endfunction

  always_comb begin
    logic [3:0] source;
    for (int r = 0; r < 11; r++) begin
      source = r == 10 ? 4'd10 : wrap(buffer_index, 4'(r));
      for (int k = 0; k < 5; k++) begin
        if (band == BAND_TOP && band_index == 3'(k) && r < 5 - k) begin
          source = r == 0 && k == 0 ? 4'd10 : wrap(buffer_index, 4'(((20 - 2 * k - r) % 10 + 10) % 10));
        end
        if (band == BAND_FLUSH && band_index == 3'(k) && r > 9 - k) begin
          source = wrap(buffer_index, 4'(((8 - 2 * k - r) % 10 + 10) % 10));
        end
      end
      white_select_next[r] = 11'(1) << source;
    end

    for (int r = 0; r < 9; r++) begin
      source = wrap(buffer_index, 4'((r + 1) % 10));
      for (int k = 0; k < 5; k++) begin
        if (band == BAND_TOP && band_index == 3'(k) && r < 4 - k) begin
          source = wrap(buffer_index, 4'((r + 5) % 10));
        end
        if (band == BAND_FLUSH && band_index == 3'(k) && r > 8 - k) begin
          source = wrap(buffer_index, 4'((r + 7) % 10));
        end
      end
      raw_select_next[r] = 10'(1) << source;
    end
  end

  assign select_load = s1_valid && s1_line_start;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    white_select <= white_select_next;
    raw_select   <= raw_select_next;
    row_phase    <= output_phase;
  end

endmodule
