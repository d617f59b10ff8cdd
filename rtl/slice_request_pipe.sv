// ============================================================================
// slice_request_pipe.sv : lookup issue, SRAM initialization and stages
// ============================================================================

module slice_request_pipe
  import bonaire_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          head_valid,
  input  logic                          head_store,
  input  logic                          head_marker,
  input  logic [SET_W-1:0]              head_set,
  input  logic [TAG_W-1:0]              head_tag,
  input  logic [LINE_W-1:0]             head_line,
  input  logic [HTAG_W-1:0]             head_htag,
  output logic                          dequeue,
  output logic                          init_credits,

  input  logic                          flush,
  input  logic                          waiting,
  input  logic                          way_write,

  input  logic                          walk_want_read,
  input  logic [SET_W-1:0]              walk_read_set,
  input  logic                          walk_due,
  input  logic                          walk_processing,
  output logic                          walk_read_grant,
  output logic                          slot_free,
  output logic                          media_room,

  input  logic [3:0]                    media_used,
  input  logic [PAGE_W-1:0]             cfg_shadow_base,

  output logic                          issue_read,
  output logic                          issue_init,
  output logic [SET_W-1:0]              issue_set,
  output logic [TAG_W-1:0]              s2_tag,
  output logic [LINE_W-1:0]             s2_line,

  output logic [SET_W-1:0]              s3_set,
  output logic [TAG_W-1:0]              s3_tag,
  output logic [LINE_W-1:0]             s3_line,

  output logic                          s4_request,
  output logic                          s4_marker,
  output logic                          s4_walk_read,
  output logic                          s4_hole,
  output logic                          s4_store,
  output logic [SET_W-1:0]              s4_set,
  output logic [TAG_W-1:0]              s4_tag,
  output logic [LINE_W-1:0]             s4_line,
  output logic [HTAG_W-1:0]             s4_htag,
  output logic [WAYS-1:0][PAGE_W-1:0]   s4_new_shadow
);

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_REQ  = 2'd1;
  localparam logic [1:0] OP_MARK = 2'd2;
  localparam logic [1:0] OP_WALK = 2'd3;

  // --------------------------------------------------------------------------
  // SRAM clear after reset
  // --------------------------------------------------------------------------
  logic              initializing;
  logic [SET_W-1:0]  init_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initializing <= 1'b1;
      init_set     <= '0;
      init_credits <= 1'b0;
    end else begin
      init_credits <= 1'b0;
      if (initializing) begin
        init_set <= init_set + SET_W'(1);
        if (init_set == SET_W'(SETS - 1)) begin
          initializing <= 1'b0;
          init_credits <= 1'b1;
        end
      end
    end
  end

  logic [1:0]   s2_op;
  logic [1:0]   s3_op;
  logic [1:0]   s4_op;

  // --------------------------------------------------------------------------
  // Media queue places
  // --------------------------------------------------------------------------
  // Every request in stages 2 to 4 holds a place, so a request enters only
  // when one is left after the walker's possible command this cycle.
  logic [4:0]   places_used;
  logic [4:0]   places_need;

  assign places_used = 5'(media_used) + 5'(s2_op == OP_REQ) + 5'(s3_op == OP_REQ) + 5'(s4_op == OP_REQ);
  assign places_need = 5'd1 + 5'(walk_processing && s4_hole);
  assign media_room  = places_used < 5'(MEDIA_DEPTH);

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  logic         walk_first;
  logic         head_ok;
  logic         take_head;
  logic [1:0]   s1_op;

  assign walk_first = walk_due && (walk_want_read || walk_processing);
  assign head_ok    = head_valid && !flush && !waiting
                   && (head_marker || ((places_used + places_need) <= 5'(MEDIA_DEPTH)));

  always_comb begin
    take_head       = 1'b0;
    walk_read_grant = 1'b0;
    if (initializing || way_write) begin
      take_head       = 1'b0;
      walk_read_grant = 1'b0;
    end else if (walk_first) begin
      walk_read_grant = walk_want_read;
    end else if (head_ok) begin
      take_head = 1'b1;
    end else begin
      walk_read_grant = walk_want_read;
    end
  end

  assign dequeue    = take_head;
  assign slot_free  = !take_head;
  assign issue_init = initializing;
  assign issue_read = walk_read_grant || (take_head && !head_marker);

  always_comb begin
    issue_set = head_set;
    if (initializing) begin
      issue_set = init_set;
    end else if (walk_read_grant) begin
      issue_set = walk_read_set;
    end
  end

  always_comb begin
    s1_op = OP_NONE;
    if (walk_read_grant) begin
      s1_op = OP_WALK;
    end else if (take_head) begin
      s1_op = head_marker ? OP_MARK : OP_REQ;
    end
  end

  // --------------------------------------------------------------------------
  // Shadow page of a new entry in each way
  // --------------------------------------------------------------------------
  // SHADOW_BASE + 256*way + set is added in two parts: the set into the low
  // byte in stage 2, and its carry into a per-way upper part in stage 3. The
  // upper parts, and the bits that a carry flips in them, are registered from
  // the configuration, so they follow a SHADOW_BASE write two cycles late.
  localparam int HIGH_W = PAGE_W - SET_W;

  logic [WAYS-1:0][HIGH_W-1:0] way_base;
  logic [WAYS-1:0][HIGH_W-1:0] way_flip;

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      way_base[w] <= cfg_shadow_base[PAGE_W-1:SET_W] + HIGH_W'(w);
      for (int i = 0; i < HIGH_W; i++) begin
        way_flip[w][i] <= &(way_base[w] | ~((HIGH_W'(1) << i) - HIGH_W'(1)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  // A flush drops the requests behind the one that waits, and keeps the
  // walker's reads.
  logic               s2_store;
  logic [SET_W-1:0]   s2_set;
  logic [HTAG_W-1:0]  s2_htag;
  logic               s3_store;
  logic [HTAG_W-1:0]  s3_htag;
  logic [SET_W-1:0]   s3_shadow_low;
  logic               s3_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_op <= OP_NONE;
      s3_op <= OP_NONE;
      s4_op <= OP_NONE;
    end else begin
      s2_op <= s1_op;
      s3_op <= (flush && (s2_op != OP_WALK)) ? OP_NONE : s2_op;
      s4_op <= (flush && (s3_op != OP_WALK)) ? OP_NONE : s3_op;
    end
  end

  always_ff @(posedge clk) begin
    s2_store <= head_store;
    s2_set   <= issue_set;
    s2_tag   <= head_tag;
    s2_line  <= head_line;
    s2_htag  <= head_htag;

    s3_store <= s2_store;
    s3_set   <= s2_set;
    s3_tag   <= s2_tag;
    s3_line  <= s2_line;
    s3_htag  <= s2_htag;
    {s3_carry, s3_shadow_low} <= {1'b0, cfg_shadow_base[SET_W-1:0]} + {1'b0, s2_set};

    s4_store <= s3_store;
    s4_set   <= s3_set;
    s4_tag   <= s3_tag;
    s4_line  <= s3_line;
    s4_htag  <= s3_htag;
    for (int w = 0; w < WAYS; w++) begin
      s4_new_shadow[w] <= {way_base[w] ^ (s3_carry ? way_flip[w] : '0), s3_shadow_low};
    end
  end

  assign s4_request   = (s4_op == OP_REQ) && !flush;
  assign s4_marker    = (s4_op == OP_MARK) && !flush;
  assign s4_walk_read = s4_op == OP_WALK;
  assign s4_hole      = !s4_request;

endmodule
