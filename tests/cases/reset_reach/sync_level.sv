// ============================================================================
// sync_level.sv : level synchronizer of the reset-reach cases
// ============================================================================

module sync_level (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage_q;

  always_ff @(posedge clk) begin
    stage_q <= d;
    q       <= stage_q;
  end

endmodule
