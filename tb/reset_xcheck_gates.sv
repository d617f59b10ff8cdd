// ============================================================================
// reset_xcheck_gates.sv : clock gate enables in the reset check
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_gates (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  // Every unit has taken the reset by the third edge after it starts, as in
  // the SRAM enable check. The latch samples the enable while clk is low.
  localparam int CHECK_EDGES = 3;

  int edges;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  always @(negedge clk) begin
    if (edges >= CHECK_EDGES && $isunknown({enable, test_enable})) begin
      $error("reset_xcheck_gates: enable of %m is unknown in cycle %0d (checked from cycle %0d)",
             edges, CHECK_EDGES);
      $finish;
    end
  end

  always @(posedge clk) begin
    if (edges >= CHECK_EDGES && $isunknown(gated_clk)) begin
      $error("reset_xcheck_gates: gated clock of %m is unknown in cycle %0d (checked from cycle %0d)",
             edges, CHECK_EDGES);
      $finish;
    end
  end

  final begin
    $display("reset_xcheck_gates: enables known in cycles %0d to %0d", CHECK_EDGES, edges);
  end

endmodule

bind clock_gate reset_xcheck_gates u_reset_xcheck (.*);
