// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain at once
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_CYCLES = 8192;
  localparam int EXTRA      = 256;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int          length   [CHAINS];
  bit          inverted [CHAINS];
  bit          sent     [CHAINS][MAX_CYCLES];
  logic [31:0] state    [CHAINS];
  int          mismatches [CHAINS];
  int          compared   [CHAINS];
  int          cycles;
  int          failures;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  // Functional inputs are held at 0, and both clocks run together.
`ifdef LEVEL_TOP
  remosaic_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b0),
    .reg_clk       (clk),
    .reg_rst_n     (1'b1),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_rdata     (),
    .reg_ack       (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .bist_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_done     (),
    .bist_fail     ()
  );
`else
  remosaic_tile dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .col_valid     (1'b0),
    .col_first     (1'b0),
    .col_last      (1'b0),
    .col_row_phase (2'd0),
    .col_white     (220'd0),
    .col_raw       (180'd0),
    .cfg_write     (1'b0),
    .cfg_addr      (5'd0),
    .cfg_data      (8'd0),
    .tile_index    (3'd0),
    .pix_valid     (),
    .pix_data      (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------
  // One line a chain, its length and whether it inverts
  initial begin
    string path;
    int    file;
    int    longest;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL no +chains= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL cannot read %s", path);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverse;
      if ($fscanf(file, "%d %d", length[chain], inverse) != 2 || length[chain] < 1) begin
        $display("scan_shift: FAIL chain %0d missing from %s", chain, path);
        $finish;
      end
      inverted[chain] = inverse[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $fclose(file);
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Each chain gets its own xorshift sequence. Bit n enters at rising edge n
  // and leaves at scan_out after rising edge n + length - 1.
  initial begin
    clk     = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]      = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      mismatches[chain] = 0;
      compared[chain]   = 0;
    end
    #1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain]     = state[chain][0];
      end
      #4 clk = 1'b1;
      #5 clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        first = cycle - length[chain] + 1;
        if (first >= 0) begin
          expected = sent[chain][first] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
      #1;
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d  length %5d  inverted %0d  compared %5d  mismatches %0d",
               chain, length[chain], inverted[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < EXTRA) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan_shift: PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("scan_shift: FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
