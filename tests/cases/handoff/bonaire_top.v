// ============================================================================
// bonaire_top.v : two slices in a row for the hand-off cases
// ============================================================================

module bonaire_top(clk, d, q);
  input clk;
  input d;
  output q;
  wire between;

  bonaire_slice u_slice0 (.clk(clk), .d(d), .q(between));
  bonaire_slice u_slice1 (.clk(clk), .d(between), .q(q));
endmodule
