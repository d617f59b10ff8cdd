// ============================================================================
// slice_way_select.sv : steering decision, epoch and waits
// ============================================================================

module slice_way_select
  import bonaire_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,

  input  logic                          s4_request,
  input  logic                          s4_marker,
  input  logic                          s4_store,
  input  logic [SET_W-1:0]              s4_set,
  input  logic [TAG_W-1:0]              s4_tag,
  input  logic [LINE_W-1:0]             s4_line,
  input  logic [HTAG_W-1:0]             s4_htag,
  input  logic [WAYS-1:0][PAGE_W-1:0]   s4_new_shadow,

  input  logic [WAYS-1:0]               merged_valid,
  input  logic [WAYS-1:0]               merged_hit,
  input  logic [WAYS-1:0]               merged_current,
  input  logic [WAYS-1:0]               merged_line,
  input  logic [WAYS-1:0][PAGE_W-1:0]   merged_shadow,

  input  logic                          cfg_enable,
  input  logic                          walk_active,
  input  logic [1:0]                    newest_kind,
  input  logic [SET_W-1:0]              newest_set,

  output logic [1:0]                    entry_kind,
  output logic [WAY_W-1:0]              entry_way,
  output logic [PAGE_W-1:0]             entry_shadow,

  output logic                          cmd_valid,
  output logic [CMD_W-1:0]              cmd_word,

  output logic                          retire,
  output logic                          flush,
  output logic                          waiting,
  output logic [EPOCH_W-1:0]            epoch,
  output logic                          walk_start,
  output logic                          walk_marker,

  output logic                          stat_shadow_read,
  output logic                          stat_alloc,
  output logic                          stat_full,
  output logic                          cmt_early
);

  localparam logic [1:0] ENTRY_NONE  = 2'd0;
  localparam logic [1:0] ENTRY_NEW   = 2'd1;
  localparam logic [1:0] ENTRY_LINE  = 2'd2;
  localparam logic [1:0] ENTRY_CLEAR = 2'd3;

  // --------------------------------------------------------------------------
  // Hit and free way
  // --------------------------------------------------------------------------
  logic                hit_any;
  logic                hit_current;
  logic                hit_old;
  logic                hit_line;
  logic [WAY_W-1:0]    hit_way;
  logic [PAGE_W-1:0]   hit_shadow;
  logic                free_any;
  logic [WAY_W-1:0]    free_way;
  logic [PAGE_W-1:0]   free_shadow;

  assign hit_any     = |merged_hit;
  assign hit_current = |(merged_hit & merged_current);
  assign hit_old     = |(merged_hit & ~merged_current);
  assign hit_line    = |(merged_hit & merged_line);
  assign free_any    = |(~merged_valid);

  always_comb begin
    hit_way    = '0;
    hit_shadow = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (merged_hit[w]) begin
        hit_way    = hit_way | WAY_W'(w);
        hit_shadow = hit_shadow | merged_shadow[w];
      end
    end
  end

  always_comb begin
    free_way    = '0;
    free_shadow = s4_new_shadow[0];
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!merged_valid[w]) begin
        free_way    = WAY_W'(w);
        free_shadow = s4_new_shadow[w];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Steering
  // --------------------------------------------------------------------------
  logic [PAGE_W-1:0]   home_page;
  logic [PAGE_W-1:0]   cmd_page;
  logic [3:0]          cmd_kind;
  logic                do_wait;
  logic                do_start;
  logic                do_early;
  logic                full_event;
  logic                full_seen;
  logic                shadow_read;

  assign home_page = {s4_tag, s4_set};

  always_comb begin
    entry_kind   = ENTRY_NONE;
    entry_way    = hit_way;
    entry_shadow = hit_shadow;
    cmd_valid    = 1'b0;
    cmd_kind     = CMD_READ;
    cmd_page     = home_page;
    retire       = 1'b0;
    do_wait      = 1'b0;
    do_start     = 1'b0;
    do_early     = 1'b0;
    full_event   = 1'b0;
    shadow_read  = 1'b0;
    if (s4_request && !s4_store) begin
      cmd_valid = 1'b1;
      retire    = 1'b1;
      if (hit_any && hit_line) begin
        cmd_page    = hit_shadow;
        shadow_read = 1'b1;
      end
    end else if (s4_request) begin
      cmd_kind = CMD_WRITE;
      if (hit_old) begin
        do_wait = 1'b1;
      end else if (hit_current && (hit_line || cfg_enable)) begin
        cmd_valid = 1'b1;
        retire    = 1'b1;
        cmd_page  = hit_shadow;
        if (!hit_line) begin
          entry_kind = ENTRY_LINE;
        end
      end else if (hit_current || !cfg_enable) begin
        cmd_valid = 1'b1;
        retire    = 1'b1;
      end else if (free_any) begin
        cmd_valid    = 1'b1;
        retire       = 1'b1;
        cmd_page     = free_shadow;
        entry_kind   = ENTRY_NEW;
        entry_way    = free_way;
        entry_shadow = free_shadow;
      end else begin
        do_wait    = 1'b1;
        full_event = 1'b1;
        if (!walk_active) begin
          do_start = 1'b1;
          do_early = 1'b1;
        end
      end
    end else if (s4_marker) begin
      if (walk_active) begin
        do_wait = 1'b1;
      end else begin
        do_start = 1'b1;
        retire   = 1'b1;
      end
    end
  end

  always_comb begin
    cmd_word = '0;
    cmd_word[MC_KIND_LO +: 4]        = cmd_kind;
    cmd_word[MC_LINE_LO +: LINE_W]   = s4_line;
    cmd_word[MC_PAGE_LO +: PAGE_W]   = cmd_page;
    cmd_word[MC_SECOND_LO +: HTAG_W] = s4_htag;
  end

  assign walk_start  = do_start;
  assign walk_marker = s4_marker;

  // --------------------------------------------------------------------------
  // Epoch, flush and wait
  // --------------------------------------------------------------------------
  // A waiting request sends itself and the younger lookups back to the queue.
  // It is looked up again after a clear in its set or at the end of the walk.
  logic [SET_W-1:0]  wait_set;
  logic              wake;

  assign wake = !walk_active || ((newest_kind == ENTRY_CLEAR) && (newest_set == wait_set));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch     <= '0;
      flush     <= 1'b0;
      waiting   <= 1'b0;
      full_seen <= 1'b0;
    end else begin
      flush <= do_wait;
      if (do_start) begin
        epoch <= epoch + EPOCH_W'(1);
      end
      if (do_wait) begin
        waiting <= 1'b1;
      end else if (wake) begin
        waiting <= 1'b0;
      end
      if (retire) begin
        full_seen <= 1'b0;
      end else if (full_event) begin
        full_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_wait) begin
      wait_set <= s4_set;
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  // Port reset, so that no event leaves once the reset has been seen
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      stat_shadow_read <= 1'b0;
      stat_alloc       <= 1'b0;
      stat_full        <= 1'b0;
      cmt_early        <= 1'b0;
    end else begin
      stat_shadow_read <= shadow_read;
      stat_alloc       <= entry_kind == ENTRY_NEW;
      stat_full        <= full_event && !full_seen;
      cmt_early        <= do_early;
    end
  end

endmodule
