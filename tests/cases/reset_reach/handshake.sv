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
  output logic [3:0] word,
  output logic       sample
);

  logic core_rst_n;
  logic hand_clk;
  logic up;
  logic held_q;
  logic [3:0] word_q;
  logic sample_q;
  logic open;

  sync_reset u_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

`ifdef ONE_CLOCK
  assign hand_clk = clk;
`else
  assign hand_clk = other_clk;
`endif

  // Core reset onto the handshake's clock
`ifdef INLINE_SYNC
  logic seen_q;
  logic up_q;

  always_ff @(posedge hand_clk) begin
    seen_q <= core_rst_n;
    up_q   <= seen_q;
  end

  assign up = up_q;
`else
  sync_level u_sync (
    .clk (hand_clk),
    .d   (core_rst_n),
    .q   (up)
  );
`endif

`ifdef RAW_RESET
  assign open = core_rst_n;
`else
  assign open = up;
`endif

  assign ready = open & ~held_q;

  always_ff @(posedge hand_clk) begin
    if (!up) begin
      held_q <= 1'b0;
    end else begin
      held_q <= held_q | (valid & ready);
    end
  end

`ifdef PAYLOAD_ON_READY
  always_ff @(posedge hand_clk) begin
    if (valid & ready) begin
      word_q <= data;
    end
  end
`else
  always_ff @(posedge hand_clk) begin
    if (valid & ~held_q) begin
      word_q <= data;
    end
  end
`endif

  // Held flag seen on clk
  always_ff @(posedge clk) begin
`ifdef SAMPLE_OTHER
    sample_q <= held_q;
`else
    sample_q <= valid;
`endif
  end

`ifdef SYNTAX_ERROR
  assign = held_q;
`endif

  assign held   = held_q;
  assign word   = word_q;
  assign sample = sample_q;

endmodule
