// ============================================================================
// check_slvt_share_good.v : two copies of a submodule, 2 of 9 cells SLVT
// ============================================================================

module unit(a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_R first (.A(a), .Y(n));
  BUFx2_ASAP7_75t_SL second (.A(n), .Y(y));
endmodule

module level(a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire [1:0] m;
  unit u_left (.a(a), .y(m[0]));
  unit u_right (.a(b), .y(m[1]));
  AND2x2_ASAP7_75t_R join0 (.A(m[0]), .B(m[1]), .Y(y));
  OR2x2_ASAP7_75t_L join1 (.A(m[0]), .B(m[1]), .Y(z));
  TAPCELL_ASAP7_75t_R tap0 ();
  fakeram_64x20 u_ram ();
  BUFx2_ASAP7_75t_R pad0 (.A(a), .Y());
  BUFx2_ASAP7_75t_R pad1 (.A(b), .Y());
  BUFx2_ASAP7_75t_L pad2 (.A(b), .Y());
endmodule
