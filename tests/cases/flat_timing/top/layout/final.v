// ============================================================================
// final.v : eight one-register slices between a launch and capture registers
// ============================================================================

module bonaire_top(clk, a, z);
  input clk;
  input a;
  output [7:0] z;
  wire launch_q;
  wire launch;
  wire [7:0] back;
  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk), .D(a), .QN(launch_q));
  INVx1_ASAP7_75t_R launch_drive (.A(launch_q), .Y(launch));
  bonaire_slice u_slice0 (.clk(clk), .d_in(launch), .q_out(back[0]));
  bonaire_slice u_slice1 (.clk(clk), .d_in(launch), .q_out(back[1]));
  bonaire_slice u_slice2 (.clk(clk), .d_in(launch), .q_out(back[2]));
  bonaire_slice u_slice3 (.clk(clk), .d_in(launch), .q_out(back[3]));
  bonaire_slice u_slice4 (.clk(clk), .d_in(launch), .q_out(back[4]));
  bonaire_slice u_slice5 (.clk(clk), .d_in(launch), .q_out(back[5]));
  bonaire_slice u_slice6 (.clk(clk), .d_in(launch), .q_out(back[6]));
  bonaire_slice u_slice7 (.clk(clk), .d_in(launch), .q_out(back[7]));
  DFFHQNx1_ASAP7_75t_R capture0 (.CLK(clk), .D(back[0]), .QN(z[0]));
  DFFHQNx1_ASAP7_75t_R capture1 (.CLK(clk), .D(back[1]), .QN(z[1]));
  DFFHQNx1_ASAP7_75t_R capture2 (.CLK(clk), .D(back[2]), .QN(z[2]));
  DFFHQNx1_ASAP7_75t_R capture3 (.CLK(clk), .D(back[3]), .QN(z[3]));
  DFFHQNx1_ASAP7_75t_R capture4 (.CLK(clk), .D(back[4]), .QN(z[4]));
  DFFHQNx1_ASAP7_75t_R capture5 (.CLK(clk), .D(back[5]), .QN(z[5]));
  DFFHQNx1_ASAP7_75t_R capture6 (.CLK(clk), .D(back[6]), .QN(z[6]));
  DFFHQNx1_ASAP7_75t_R capture7 (.CLK(clk), .D(back[7]), .QN(z[7]));
endmodule
