// ============================================================================
// tiny.v : gated flop pair for the power script's tests
// ============================================================================

module tiny (clk, rst_n, scan_en, a, y);
 input clk;
 input rst_n;
 input scan_en;
 input a;
 output y;

 wire en;
 wire gclk;
 wire gclk_buf;
 wire q1;
 wire n1;
 wire d2;
 wire q2;

 ICGx1_ASAP7_75t_R icg_0 (.CLK(clk),
    .ENA(en),
    .SE(scan_en),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_R clkbuf_0 (.A(gclk),
    .Y(gclk_buf));
 DFFHQNx1_ASAP7_75t_R flop_1 (.CLK(clk),
    .D(a),
    .QN(q1));
 AND2x2_ASAP7_75t_R and_1 (.A(q1),
    .B(rst_n),
    .Y(en));
 INVx1_ASAP7_75t_R inv_1 (.A(q1),
    .Y(n1));
 BUFx2_ASAP7_75t_R hold1 (.A(n1),
    .Y(d2));
 DFFHQNx1_ASAP7_75t_R flop_2 (.CLK(gclk_buf),
    .D(d2),
    .QN(q2));
 BUFx2_ASAP7_75t_R output1 (.A(q2),
    .Y(y));
endmodule
