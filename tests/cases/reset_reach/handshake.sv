// ============================================================================
// handshake.sv : reset-reach case, a held flag behind a gated ready
// ============================================================================

module handshake (
  input  logic       clk,
  input  logic       other_clk,
  input  logic       rst_n,
  input  logic       valid,
  input  logic [3:0] data,
  output logic       ready,
  output logic       held,
  output logic [3:0] word
);

  logic core_rst_n;
  logic seen_q;
  logic up_q;
  logic held_q;
  logic [3:0] word_q;
  logic open;

  sync_reset u_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  always_ff @(posedge other_clk) begin
    seen_q <= core_rst_n;
    up_q   <= seen_q;
  end

`ifdef RAW_RESET
  assign open = core_rst_n;
`else
  assign open = up_q;
`endif

  assign ready = open & ~held_q;

  always_ff @(posedge other_clk) begin
    if (!up_q) begin
      held_q <= 1'b0;
    end else begin
      held_q <= held_q | (valid & ready);
    end
  end

`ifdef PAYLOAD_ON_READY
  always_ff @(posedge other_clk) begin
    if (valid & ready) begin
      word_q <= data;
    end
  end
`else
  always_ff @(posedge other_clk) begin
    if (valid & ~held_q) begin
      word_q <= data;
    end
  end
`endif

  assign held = held_q;
  assign word = word_q;

endmodule
