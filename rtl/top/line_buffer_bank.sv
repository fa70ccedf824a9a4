// ============================================================================
// line_buffer_bank.sv : ten line buffers with their read registers
// ============================================================================

module line_buffer_bank (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Functional port
  input  logic [9:0]          ram_ce,
  input  logic [9:0]          ram_we,
  input  logic [7:0]          ram_addr,
  input  logic                ram_read,
  input  logic [119:0]        ram_wdata,

  // BIST port
  input  logic                bist_owns_ram,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic                bist_wbit,
  output logic [9:0]          bist_rd_all0,
  output logic [9:0]          bist_rd_all1,

  // Read data
  output logic [9:0][127:0]   ram_rdata,
  output logic [9:0][127:0]   read_word,
  output logic [9:0][19:0]    read_prev
);

  for (genvar b = 0; b < 10; b++) begin : g_buffer
    logic         pin_ce;
    logic         pin_we;
    logic [7:0]   pin_addr;
    logic [127:0] pin_wdata;
    logic         read_done;
    logic         read_clk;
    logic [127:0] word;
    logic [19:0]  prev;

    // BIST takes the pins through a plain multiplexer, so its flops time the macro
    assign pin_ce    = bist_owns_ram ? bist_ce : ram_ce[b];
    assign pin_we    = bist_owns_ram ? bist_we : ram_we[b];
    assign pin_addr  = bist_owns_ram ? bist_addr : ram_addr;
    assign pin_wdata = bist_owns_ram ? {128{bist_wbit}} : {8'h00, ram_wdata};

    line_buffer_ram u_ram (
      .clk   (clk),
      .ce    (pin_ce),
      .we    (pin_we),
      .addr  (pin_addr),
      .wdata (pin_wdata),
      .rdata (ram_rdata[b])
    );

    // Only the slot's common read loads the register. A write also drives
    // the old word out, and the extra read belongs to the interpolation.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= bist_owns_ram ? bist_ce && !bist_we : ram_read;
      end
    end

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      word <= ram_rdata[b];
      prev <= word[119:100];
    end

    assign read_word[b]    = word;
    assign read_prev[b]    = prev;
    assign bist_rd_all0[b] = ~|word;
    assign bist_rd_all1[b] = &word;
  end

endmodule
