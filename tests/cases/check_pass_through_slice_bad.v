// ============================================================================
// check_pass_through_slice_bad.v : two registers on bit 0, none on bit 1
// ============================================================================

module bonaire_slice(clk, pt_in, pt_out);
  input clk;
  input [1:0] pt_in;
  output [1:0] pt_out;
  wire first;
  wire second;
  DFFHQNx1_ASAP7_75t_R stage0 (.CLK(clk), .D(pt_in[0]), .QN(first));
  DFFHQNx1_ASAP7_75t_R stage1 (.CLK(clk), .D(first), .QN(second));
  BUFx2_ASAP7_75t_R out0 (.A(second), .Y(pt_out[0]));
  BUFx2_ASAP7_75t_R out1 (.A(pt_in[1]), .Y(pt_out[1]));
endmodule
