// ============================================================================
// slice_commit_walker.sv : commit walk over the sets that hold entries
// ============================================================================

module slice_commit_walker
  import bonaire_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,

  input  logic                          start,
  input  logic                          start_marker,
  input  logic                          alloc,
  input  logic [SET_W-1:0]              alloc_set,

  input  logic                          s4_walk_read,
  input  logic [SET_W-1:0]              s4_set,
  input  logic                          hole,
  input  logic [WAYS-1:0]               lookup_valid,
  input  logic [WAYS-1:0]               lookup_current,

  input  logic [WAYS-1:0]               way_ready,
  input  logic [WAYS-1:0][TAG_W-1:0]    way_tag,
  input  logic [WAYS-1:0][PAGE_W-1:0]   way_shadow,
  input  logic [WAYS-1:0][LINE_W-1:0]   way_line,
  input  logic [WAYS-1:0]               way_swap_mode,
  input  logic [WAYS-1:0]               way_swap_cmd,
  input  logic [WAYS-1:0]               way_last,
  input  logic [WAYS-1:0]               way_none,

  input  logic                          media_room,
  input  logic [3:0]                    media_used,
  input  logic                          media_sent,
  input  logic                          read_grant,
  input  logic                          slot_free,

  output logic                          active,
  output logic                          processing,
  output logic                          want_read,
  output logic [SET_W-1:0]              read_set,
  output logic                          due,
  output logic                          accept,
  output logic [WAYS-1:0]               advance,

  output logic                          cmd_valid,
  output logic [CMD_W-1:0]              cmd_word,
  output logic                          clear_valid,
  output logic [WAY_W-1:0]              clear_way,
  output logic [SET_W-1:0]              clear_set,

  output logic                          cmt_done
);

  localparam logic [2:0] WALK_IDLE = 3'd0;
  localparam logic [2:0] WALK_FIND = 3'd1;
  localparam logic [2:0] WALK_READ = 3'd2;
  localparam logic [2:0] WALK_WAIT = 3'd3;
  localparam logic [2:0] WALK_PROC = 3'd4;
  localparam logic [2:0] WALK_SEND = 3'd5;

  logic [2:0]          state;
  logic [SET_W-1:0]    walk_set;
  logic [WAYS-1:0]     todo;
  logic                marker;
  logic [1:0]          phase;
  logic [3:0]          unsent;

  assign active     = state != WALK_IDLE;
  assign processing = state == WALK_PROC;
  assign want_read  = state == WALK_READ;
  assign read_set   = walk_set;
  assign clear_set  = walk_set;

  // --------------------------------------------------------------------------
  // Sets holding entries of the current and of the committing epoch
  // --------------------------------------------------------------------------
  // Every entry is created by an allocation in the current epoch, so a set
  // that took none holds nothing to commit. The walk reads only the marked
  // sets, in ascending order, which keeps a walk short under load.
  logic [SETS-1:0]     current_sets;
  logic [SETS-1:0]     old_sets;
  logic                set_done;
  logic [SET_W-1:0]    first_set;
  logic                any_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_sets <= '0;
      old_sets     <= '0;
    end else begin
      if (start) begin
        old_sets     <= current_sets;
        current_sets <= '0;
      end else begin
        if (alloc) begin
          current_sets[alloc_set] <= 1'b1;
        end
        if (set_done) begin
          old_sets[walk_set] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    first_set = '0;
    for (int s = SETS - 1; s >= 0; s--) begin
      if (old_sets[s]) begin
        first_set = SET_W'(s);
      end
    end
  end

  assign any_set = |old_sets;

  // --------------------------------------------------------------------------
  // Set read result
  // --------------------------------------------------------------------------
  logic [WAYS-1:0]     old_entries;

  assign old_entries = lookup_valid & ~lookup_current;
  assign accept      = (state == WALK_WAIT) && s4_walk_read && (s4_set == walk_set);

  // --------------------------------------------------------------------------
  // Entry commands, ways in ascending order
  // --------------------------------------------------------------------------
  logic [WAY_W-1:0]    way_sel;
  logic [WAYS-1:0]     way_onehot;
  logic                sel_ready;
  logic [TAG_W-1:0]    sel_tag;
  logic [PAGE_W-1:0]   sel_shadow;
  logic [LINE_W-1:0]   sel_line;
  logic                sel_swap_mode;
  logic                sel_swap_cmd;
  logic                sel_last;
  logic                sel_none;
  logic                act;
  logic [WAYS-1:0]     todo_next;
  logic [PAGE_W-1:0]   home_page;

  always_comb begin
    way_sel    = '0;
    way_onehot = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (todo[w]) begin
        way_sel    = WAY_W'(w);
        way_onehot = WAYS'(1) << w;
      end
    end
  end

  always_comb begin
    sel_ready     = 1'b0;
    sel_tag       = '0;
    sel_shadow    = '0;
    sel_line      = '0;
    sel_swap_mode = 1'b0;
    sel_swap_cmd  = 1'b0;
    sel_last      = 1'b0;
    sel_none      = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_onehot[w]) begin
        sel_ready     = way_ready[w];
        sel_tag       = way_tag[w];
        sel_shadow    = way_shadow[w];
        sel_line      = way_line[w];
        sel_swap_mode = way_swap_mode[w];
        sel_swap_cmd  = way_swap_cmd[w];
        sel_last      = way_last[w];
        sel_none      = way_none[w];
      end
    end
  end

  assign act       = (state == WALK_PROC) && hole && sel_ready && (sel_none || media_room);
  assign todo_next = todo & ~way_onehot;
  assign advance   = act ? way_onehot : '0;
  assign cmd_valid = act && !sel_none;
  assign clear_valid = act && sel_last;
  assign clear_way   = way_sel;
  assign home_page = {sel_tag, walk_set};
  assign set_done  = ((state == WALK_WAIT) && accept && !(|old_entries))
                  || ((state == WALK_PROC) && act && sel_last && (todo_next == '0));

  // Copy home, copy to the shadow page, or swap
  always_comb begin
    cmd_word = '0;
    cmd_word[MC_LINE_LO +: LINE_W] = sel_line;
    if (sel_swap_cmd) begin
      cmd_word[MC_KIND_LO +: 4]        = CMD_SWAP;
      cmd_word[MC_LINE_LO +: LINE_W]   = '0;
      cmd_word[MC_PAGE_LO +: PAGE_W]   = home_page;
      cmd_word[MC_SECOND_LO +: PAGE_W] = sel_shadow;
    end else if (sel_swap_mode) begin
      cmd_word[MC_KIND_LO +: 4]        = CMD_COPY;
      cmd_word[MC_PAGE_LO +: PAGE_W]   = home_page;
      cmd_word[MC_SECOND_LO +: PAGE_W] = sel_shadow;
    end else begin
      cmd_word[MC_KIND_LO +: 4]        = CMD_COPY;
      cmd_word[MC_PAGE_LO +: PAGE_W]   = sel_shadow;
      cmd_word[MC_SECOND_LO +: PAGE_W] = home_page;
    end
  end

  // --------------------------------------------------------------------------
  // Walk state
  // --------------------------------------------------------------------------
  // The walk ends when the commands queued ahead of its last one have been
  // sent, so that cmt_done never covers a command that a reset could drop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= WALK_IDLE;
      todo     <= '0;
      marker   <= 1'b0;
      unsent   <= '0;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (start) begin
            state  <= WALK_FIND;
            marker <= start_marker;
          end
        end
        WALK_FIND: begin
          unsent <= media_used;
          if (any_set) begin
            state <= WALK_READ;
          end else begin
            state <= WALK_SEND;
          end
        end
        WALK_SEND: begin
          if (unsent == '0) begin
            state <= WALK_IDLE;
          end else if (media_sent) begin
            unsent <= unsent - 4'd1;
          end
        end
        WALK_READ: begin
          if (read_grant) begin
            state <= WALK_WAIT;
          end
        end
        WALK_WAIT: begin
          if (accept) begin
            todo  <= old_entries;
            state <= (|old_entries) ? WALK_PROC : WALK_FIND;
          end
        end
        WALK_PROC: begin
          if (act && sel_last) begin
            todo <= todo_next;
            if (todo_next == '0) begin
              state <= WALK_FIND;
            end
          end
        end
        default: begin
          state <= WALK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WALK_FIND) begin
      walk_set <= first_set;
    end
  end

  // Port reset, so that no event leaves once the reset has been seen
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cmt_done <= 1'b0;
    end else begin
      cmt_done <= (state == WALK_SEND) && (unsent == '0) && marker;
    end
  end

  // --------------------------------------------------------------------------
  // One lookup slot in four while requests keep the pipeline busy
  // --------------------------------------------------------------------------
  // The claim is due at the start of a walk and then every fourth cycle, and
  // holds until the walker has its read slot, or a slot without a request
  // that reaches way select as a hole for a command.
  logic need;
  logic served;

  assign need   = want_read || processing;
  assign served = !need || (want_read && read_grant) || (processing && slot_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      due   <= 1'b0;
    end else begin
      if (!active) begin
        phase <= '0;
        due   <= start;
      end else begin
        phase <= phase + 2'd1;
        if (due && served) begin
          due <= 1'b0;
        end else if (phase == 2'd3) begin
          due <= 1'b1;
        end
      end
    end
  end

endmodule
