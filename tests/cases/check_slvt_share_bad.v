// ============================================================================
// check_slvt_share_bad.v : 2 of 3 cells SLVT
// ============================================================================

module level(a, y);
  input a;
  output y;
  wire [1:0] n;
  INVx1_ASAP7_75t_SL first (.A(a), .Y(n[0]));
  BUFx2_ASAP7_75t_SL second (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_R third (.A(n[1]), .Y(y));
endmodule
