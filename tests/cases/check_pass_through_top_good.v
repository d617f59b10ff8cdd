// ============================================================================
// check_pass_through_top_good.v : two-bit columns, one station, four slices
// ============================================================================

module bonaire_top(clk, pt_west_in, pt_west_out, pt_east_in, pt_east_out);
  input clk;
  input [1:0] pt_west_in;
  output [1:0] pt_west_out;
  input [1:0] pt_east_in;
  output [1:0] pt_east_out;
  wire [1:0] west_q;
  wire [1:0] west_0;
  wire [1:0] west_1;
  wire [1:0] west_2;
  wire [1:0] west_3;
  wire west_repeat;
  wire [1:0] east_q;
  wire [1:0] east_0;
  wire [1:0] east_1;
  wire [1:0] east_2;
  wire [1:0] east_3;

  DFFHQNx1_ASAP7_75t_R west_station0 (.CLK(clk), .D(pt_west_in[0]), .QN(west_q[0]));
  DFFHQNx1_ASAP7_75t_R west_station1 (.CLK(clk), .D(pt_west_in[1]), .QN(west_q[1]));
  INVx1_ASAP7_75t_R west_drive0 (.A(west_q[0]), .Y(west_0[0]));
  INVx1_ASAP7_75t_R west_drive1 (.A(west_q[1]), .Y(west_0[1]));
  bonaire_slice u_slice0 (.clk(clk), .pt_in(west_0), .pt_out(west_1));
  bonaire_slice u_slice1 (.clk(clk), .pt_in(west_1), .pt_out(west_2));
  BUFx2_ASAP7_75t_R west_buffer (.A(west_2[1]), .Y(west_repeat));
  bonaire_slice u_slice2 (.clk(clk), .pt_in({west_repeat, west_2[0]}), .pt_out(west_3));
  bonaire_slice u_slice3 (.clk(clk), .pt_in(west_3), .pt_out(pt_west_out));

  DFFHQNx1_ASAP7_75t_R east_station0 (.CLK(clk), .D(pt_east_in[0]), .QN(east_q[0]));
  DFFHQNx1_ASAP7_75t_R east_station1 (.CLK(clk), .D(pt_east_in[1]), .QN(east_q[1]));
  INVx1_ASAP7_75t_R east_drive0 (.A(east_q[0]), .Y(east_0[0]));
  INVx1_ASAP7_75t_R east_drive1 (.A(east_q[1]), .Y(east_0[1]));
  bonaire_slice u_slice4 (.clk(clk), .pt_in(east_0), .pt_out(east_1));
  bonaire_slice u_slice5 (.clk(clk), .pt_in(east_1), .pt_out(east_2));
  bonaire_slice u_slice6 (.clk(clk), .pt_in(east_2), .pt_out(east_3));
  bonaire_slice u_slice7 (.clk(clk), .pt_in(east_3), .pt_out(pt_east_out));
endmodule
