// A netlist for tests/test_scripts.py with no hold buffers
module small (clk, req0_data, media1_credit, out);
  input clk;
  input [1:0] req0_data;
  input media1_credit;
  output out;
  wire n1, n2, n3, n4, n5, q, n6, n7;
  BUFx2_ASAP7_75t_R input1 (.A(req0_data[0]), .Y(n1));
  BUFx2_ASAP7_75t_R bufhold1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R bufhold2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R bufhold3 (.A(media1_credit), .Y(n4));
  AND2x2_ASAP7_75t_R gate1 (.A(n3), .B(n4), .Y(n5));
  DFFHQNx1_ASAP7_75t_R flop1 (.CLK(clk), .D(n5), .QN(q));
  BUFx2_ASAP7_75t_R bufhold4 (.A(q), .Y(n6));
  BUFx2_ASAP7_75t_R bufhold5 (.A(req0_data[1]), .Y(n7));
  AND2x2_ASAP7_75t_R gate2 (.A(n6), .B(n7), .Y(out));
endmodule
