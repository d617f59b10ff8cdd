// ============================================================================
// check_pass_through_slice_good.v : two bits, one scan register each
// ============================================================================

module bonaire_slice(clk, scan_en, scan_in, scan_out, pt_in, pt_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [1:0] pt_in;
  output [1:0] pt_out;
  wire q0;
  wire q1;
  wire d1;
  SDFHx1_ASAP7_75t_R pass0 (.CLK(clk), .D(pt_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  INVx1_ASAP7_75t_R out0 (.A(q0), .Y(pt_out[0]));
  BUFx2_ASAP7_75t_R hold1 (.A(pt_in[1]), .Y(d1));
  SDFHx1_ASAP7_75t_R pass1 (.CLK(clk), .D(d1), .SE(scan_en), .SI(pt_out[0]), .QN(q1));
  INVx1_ASAP7_75t_SL out1 (.A(q1), .Y(pt_out[1]));
  assign scan_out[0] = pt_out[1];
endmodule
