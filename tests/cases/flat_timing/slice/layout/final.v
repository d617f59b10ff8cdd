// ============================================================================
// final.v : one-register slice for the flat timing case
// ============================================================================

module bonaire_slice(clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire first;
  wire second;
  wire stored;
  BUFx2_ASAP7_75t_R delay0 (.A(d_in), .Y(first));
  BUFx2_ASAP7_75t_R delay1 (.A(first), .Y(second));
  DFFHQNx1_ASAP7_75t_R hold (.CLK(clk), .D(second), .QN(stored));
  INVx1_ASAP7_75t_R drive (.A(stored), .Y(q_out));
endmodule
