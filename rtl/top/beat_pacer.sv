// ============================================================================
// beat_pacer.sv : at most four beats in 24 / LANES cycles
// ============================================================================

module beat_pacer #(
  parameter int LANES = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic launch_issue,
  output logic pace_ok
);

  localparam int WINDOW = 24 / LANES;

  logic [WINDOW - 2:0] history;
  int                  recent;

  // A beat may go when the previous WINDOW - 1 cycles hold at most three
  always_comb begin
    recent = 0;
    for (int i = 0; i < WINDOW - 1; i++) begin
      recent = recent + int'(history[i]);
    end
  end

  assign pace_ok = recent < 4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[WINDOW - 3:0], launch_issue};
    end
  end

endmodule
