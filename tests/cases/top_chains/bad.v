// Chains 16 to 19 of a small stand-in for bonaire_top, with faults
module bonaire_top (clk, csr_clk, scan_en, scan_in, scan_out);
  input clk;
  input csr_clk;
  input scan_en;
  input [19:0] scan_in;
  output [19:0] scan_out;

  BUFx4_ASAP7_75t_SL clk_registers_buffer (.A(clk), .Y(clk_registers));
  BUFx4_ASAP7_75t_SL csr_clk_registers_buffer (.A(csr_clk), .Y(csr_clk_registers));

  BUFx2_ASAP7_75t_R in_16 (.A(scan_in[16]), .Y(si_16));
  SDFHx1_ASAP7_75t_R c16_a (.CLK(clk_registers), .D(d_16), .SE(scan_en), .SI(si_16), .QN(q_c16_a));
  HB1xp67_ASAP7_75t_R hold_16 (.A(q_c16_a), .Y(h_16));
  SDFHx1_ASAP7_75t_R c16_b (.CLK(clk_registers), .D(d2_16), .SE(scan_en), .SI(h_16), .QN(q_c16_b));
  INVx2_ASAP7_75t_R out_16 (.A(q_c16_b), .Y(scan_out[16]));

  BUFx2_ASAP7_75t_R in_17 (.A(scan_in[17]), .Y(si_17));
  SDFHx1_ASAP7_75t_R c17_a (.CLK(csr_clk_registers), .D(d_17), .SE(scan_en), .SI(si_17), .QN(q_c17_a));
  HB1xp67_ASAP7_75t_R hold_17 (.A(q_c17_a), .Y(h_17));
  SDFHx1_ASAP7_75t_R c17_b (.CLK(csr_clk_registers), .D(d2_17), .SE(scan_en), .SI(h_17), .QN(q_c17_b));
  INVx2_ASAP7_75t_R out_17 (.A(q_c17_b), .Y(scan_out[17]));

  BUFx2_ASAP7_75t_R in_18 (.A(scan_in[18]), .Y(si_18));
  SDFHx1_ASAP7_75t_R c18_a (.CLK(clk_registers), .D(d_18), .SE(scan_en), .SI(si_18), .QN(q_c18_a));
  SDFHx1_ASAP7_75t_R c18_x (.CLK(clk_registers), .D(d_x), .SE(scan_en), .SI(q_c18_a), .QN(q_x));
  HB1xp67_ASAP7_75t_R hold_18 (.A(q_c18_a), .Y(h_18));
  SDFHx1_ASAP7_75t_R c18_b (.CLK(clk_registers), .D(d2_18), .SE(scan_en), .SI(h_18), .QN(q_c18_b));
  INVx2_ASAP7_75t_R out_18 (.A(q_c18_b), .Y(scan_out[18]));

  BUFx2_ASAP7_75t_R in_19 (.A(scan_in[19]), .Y(si_19));
  SDFHx1_ASAP7_75t_R c19_a (.CLK(csr_clk_registers), .D(d_19), .SE(scan_en), .SI(si_19), .QN(q_c19_a));
  HB1xp67_ASAP7_75t_R hold_19 (.A(q_c19_a), .Y(h_19));
  SDFHx1_ASAP7_75t_R c19_b (.CLK(csr_clk_registers), .D(d2_19), .SE(scan_en), .SI(h_19), .QN(q_c19_b));
  SDFHx1_ASAP7_75t_R c19_orphan (.CLK(csr_clk_registers), .D(d3), .SE(scan_en), .SI(d4), .QN(q_orphan));
  assign scan_out[19] = 1'b0;

endmodule
