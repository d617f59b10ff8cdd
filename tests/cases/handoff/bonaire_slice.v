// ============================================================================
// bonaire_slice.v : one-flop slice netlist for the hand-off cases
// ============================================================================

module bonaire_slice(clk, d, q);
  input clk;
  input d;
  output q;

  DFFHQNx1_ASAP7_75t_R state (.CLK(clk), .D(d), .QN(q));
endmodule
