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

  // Every unit of a slice has taken the reset by the third edge after it
  // reaches the slice, as in the SRAM enable check; at the top the reset
  // reaches the slices later (+gate_check_edges). The latch samples the
  // enable while clk is low.
  int CHECK_EDGES = 3;
  int edges;

  initial begin
    void'($value$plusargs("gate_check_edges=%d", CHECK_EDGES));
  end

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
