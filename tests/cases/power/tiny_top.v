// ============================================================================
// tiny_top.v : two tiny partitions for the power script's tests
// ============================================================================

module tiny_top (clk, rst_n, scan_en, a, req, busy, y0, y1);
 input clk;
 input rst_n;
 input scan_en;
 input a;
 input req;
 output busy;
 output y0;
 output y1;

 wire a_buf;

 BUFx2_ASAP7_75t_R in_buf (.A(a),
    .Y(a_buf));
 BUFx2_ASAP7_75t_R req_buf (.A(req),
    .Y(busy));
 tiny u_tiny0 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .a(a_buf),
    .y(y0));
 tiny u_tiny1 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .a(a),
    .y(y1));
endmodule
