// ============================================================================
// white_interp.sv : incoming row word and its white samples
// ============================================================================

module white_interp (
  input  logic                clk,
  input  logic                scan_en,

  // Word from the beat queue
  input  logic                word_load,
  input  logic                word_first,
  input  logic                word_last,
  input  logic [59:0]         head_word,
  input  logic [9:0]          peek_pixel,

  // Upper row, read from the line buffers a slot ahead
  input  logic [9:0][5:0][9:0] ram_raw,
  input  logic [9:0]          upper_select,
  input  logic                upper_load,
  input  logic                row_first,
  input  logic                row_parity,
  input  logic                bypass_load,

  // Bypass channel and write word
  output logic [5:0][9:0]     bypass_white,
  output logic [9:0]          bypass_prev,
  output logic [119:0]        write_word
);

  logic               word_clk;
  logic               upper_clk;
  logic               bypass_clk;
  logic [5:0][9:0]    upper_next;
  logic [5:0][9:0]    upper;
  logic [5:0][9:0]    pixel;
  logic [9:0]         left;
  logic [9:0]         right;
  logic [5:0][9:0]    white_next;

  // --------------------------------------------------------------------------
  // Word register, held from issue to the write
  // --------------------------------------------------------------------------
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // Line ends take the inner neighbour for the missing one
  always_ff @(posedge word_clk) begin
    pixel <= head_word;
    left  <= word_first ? head_word[19:10] : pixel[5];
    right <= word_last ? head_word[49:40] : peek_pixel;
  end

  // --------------------------------------------------------------------------
  // Upper row register
  // --------------------------------------------------------------------------
  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_load),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_comb begin
    upper_next = '0;
    for (int k = 0; k < 10; k++) begin
      upper_next = upper_next | ({60{upper_select[k]}} & ram_raw[k]);
    end
  end

  always_ff @(posedge upper_clk) begin
    upper <= upper_next;
  end

  // --------------------------------------------------------------------------
  // Interpolation at color sites
  // --------------------------------------------------------------------------
  always_comb begin
    logic [9:0]  left_sample;
    logic [9:0]  right_sample;
    logic [10:0] pair_sum;
    logic [11:0] sum;
    for (int i = 0; i < 6; i++) begin
      left_sample  = i == 0 ? left : pixel[i - 1];
      right_sample = i == 5 ? right : pixel[i + 1];
      pair_sum = 11'(left_sample) + 11'(right_sample) + 11'd1;
      sum      = 12'(left_sample) + 12'(right_sample) + {1'b0, upper[i], 1'b0} + 12'd2;
      white_next[i] = row_first ? 10'(pair_sum >> 1) : 10'(sum >> 2);
      if ((1'(i) ^ row_parity) == 1'b0) begin
        white_next[i] = pixel[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bypass registers
  // --------------------------------------------------------------------------
  clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass_load),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_white <= white_next;
    bypass_prev  <= bypass_white[5];
  end

  // The next word loads at the write edge at the earliest, so the word
  // register still holds the raw samples for the write
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_word[20 * i +: 20] = {bypass_white[i], pixel[i]};
    end
  end

endmodule
