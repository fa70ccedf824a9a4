// ============================================================================
// march_bist.sv : March C- test of the ten line buffers
// ============================================================================

module march_bist (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       bist_mode,

  // Line buffer pins and read registers
  output logic       bist_owns_ram,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_wbit,
  input  logic [9:0] bist_rd_all0,
  input  logic [9:0] bist_rd_all1,

  // Results
  output logic       bist_done,
  output logic       bist_fail,
  output logic [9:0] bist_map
);

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic       bist_request;
  logic       start;
  logic [2:0] element;
  logic       second;
  logic       pair;
  logic       descending;
  logic       address_done;
  logic       element_done;
  logic       finish;
  logic [2:0] next_element;
  logic       next_second;
  logic       next_pair;
  logic [1:0] check_delay;
  logic [1:0] expect_delay;
  logic [9:0] mismatch;

  // Request synchronizer
  sync_cell u_bist_sync (
    .clk (clk),
    .d   (bist_mode),
    .q   (bist_request)
  );

  // Runs once after each core reset
  assign start = bist_request & ~bist_owns_ram;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  assign pair         = (element != 3'd0) & (element != ELEMENT_LAST);
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign address_done = ~pair | second;
  assign element_done = address_done & (descending ? (bist_addr == 8'h00) : (bist_addr == 8'hFF));
  assign finish       = element_done & (element == ELEMENT_LAST);

  assign next_element = element + {2'd0, element_done};
  assign next_pair    = (next_element != 3'd0) & (next_element != ELEMENT_LAST);
  assign next_second  = next_pair & ~address_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_owns_ram <= 1'b0;
      bist_ce       <= 1'b0;
      element       <= 3'd0;
      second        <= 1'b0;
      bist_addr     <= 8'h00;
    end else if (start) begin
      bist_owns_ram <= 1'b1;
      bist_ce       <= 1'b1;
    end else if (bist_ce) begin
      bist_ce       <= ~finish;
      element       <= next_element;
      second        <= next_second;
      if (element_done) begin
        bist_addr <= ((element == 3'd2) | (element == 3'd3)) ? 8'hFF : 8'h00;
      end else if (address_done) begin
        bist_addr <= descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
      end
    end
  end

  // Operation of the next cycle. On a read, bist_wbit holds the expected value.
  always_ff @(posedge clk) begin
    if (!core_rst_n | start) begin
      bist_we   <= 1'b1;
      bist_wbit <= 1'b0;
    end else if (bist_ce) begin
      bist_we   <= (next_element == 3'd0) | next_second;
      bist_wbit <= next_second ? next_element[0] : (next_element == 3'd2) | (next_element == 3'd4);
    end
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  // Read data of an operation reaches bist_rd_all0/1 three edges after the
  // operation's control flops change.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      check_delay <= 2'd0;
    end else begin
      check_delay <= {check_delay[0], bist_ce & ~bist_we};
    end
  end

  always_ff @(posedge clk) begin
    expect_delay <= {expect_delay[0], bist_wbit};
  end

  assign mismatch = {10{check_delay[1]}} & (expect_delay[1] ? ~bist_rd_all1 : ~bist_rd_all0);

  // Results
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_map  <= 10'd0;
    end else begin
      bist_done <= bist_done | (bist_owns_ram & ~bist_ce & ~check_delay[0]);
      bist_fail <= bist_fail | (|mismatch);
      bist_map  <= bist_map | mismatch;
    end
  end

endmodule
