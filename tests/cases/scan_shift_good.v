// ============================================================================
// scan_shift_good.v : two short scan chains that shift correctly
// ============================================================================

module scan_toy (clk, scan_en, data_in, data_out, scan_in, scan_out);
 input clk;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a1, a2, a3, a4, b1, b2, b3, n1, n2, n3, se;

 BUFx2_ASAP7_75t_R u_se (.A(scan_en), .Y(se));

 // chain 0: three flops and an inverter on the way out
 SDFHx1_ASAP7_75t_R a_q0 (.CLK(clk), .QN(a1), .D(data_in), .SE(se), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L a_q1 (.CLK(clk), .QN(a2), .D(data_in), .SE(se), .SI(a1));
 HB1xp67_ASAP7_75t_R u_hold (.A(a2), .Y(a3));
 SDFHx2_ASAP7_75t_SL a_q2 (.CLK(clk), .QN(a4), .D(a3), .SE(se), .SI(a3));
 INVx1_ASAP7_75t_R u_out (.A(a4), .Y(scan_out[0]));

 // chain 1: four flops, one shared with logic through a clock inverter
 SDFHx1_ASAP7_75t_R b_q0 (.CLK(clk), .QN(b1), .D(data_in), .SE(se), .SI(scan_in[1]));
 CKINVDCx5p33_ASAP7_75t_R u_inv (.A(b1), .Y(n1));
 AND2x2_ASAP7_75t_R u_and (.A(n1), .B(data_in), .Y(data_out));
 SDFHx1_ASAP7_75t_R b_q1 (.CLK(clk), .QN(b2), .D(n1), .SE(se), .SI(n1));
 BUFx2_ASAP7_75t_R u_buf (.A(b2), .Y(n2));
 SDFHx1_ASAP7_75t_R b_q2 (.CLK(clk), .QN(b3), .D(n2), .SE(se), .SI(n2));
 SDFHx1_ASAP7_75t_R b_q3 (.CLK(clk), .QN(n3), .D(b3), .SE(se), .SI(b3));
 BUFx2_ASAP7_75t_R u_out1 (.A(n3), .Y(scan_out[1]));

endmodule
