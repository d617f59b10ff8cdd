// ============================================================================
// sync_level.sv : two-flop level synchronizer without reset
// ============================================================================

module sync_level (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage_q;

  // No reset, so that an asynchronous assertion of d reaches q through both
  // stages like any other change.
  always_ff @(posedge clk) begin
    stage_q <= d;
    q       <= stage_q;
  end

endmodule
