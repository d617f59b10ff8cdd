// ============================================================================
// clock_gate.sv : latch-based clock gate with test enable
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_q;

  // The enable passes while the clock is low, so that a change after the
  // rising edge cannot cut the high phase short.
  always_latch begin
    if (!clk) begin
      open_q = enable || test_enable;
    end
  end

  assign gated_clk = clk && open_q;

endmodule
