// ============================================================================
// slice_tb.sv : self-checking testbench of bonaire_slice
// ============================================================================

package slice_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import bonaire_pkg::*;

  // --------------------------------------------------------------------------
  // Scoreboard settings
  // --------------------------------------------------------------------------
  localparam int ERROR_LIMIT = 12;
  localparam int DONE_SLACK  = MEDIA_DEPTH + 2;
  localparam int FULL_MARGIN = 48;
  localparam int LATENCY_LIMIT = 7;

  localparam int WALK_NONE   = 0;
  localparam int WALK_EARLY  = 1;
  localparam int WALK_MARKER = 2;

  localparam int EVENT_CMD   = 0;
  localparam int EVENT_DONE  = 1;
  localparam int EVENT_EARLY = 2;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  typedef struct packed {
    bit              valid;
    bit [31:0]       epoch;
    bit [TAG_W-1:0]  tag;
    bit [PAGE_W-1:0] shadow;
    bit [LINES-1:0]  lines;
  } model_entry_t;

  typedef struct packed {
    bit [CMD_W-1:0] cmd;
    bit [SET_W-1:0] set;
    bit [3:0]       way;
    bit             last;
  } walk_item_t;

  typedef struct {
    bit [REQ_W-1:0]    word;
    bit                marker;
    longint            cycle;
    bit                enable;
    bit [THRESH_W-1:0] threshold;
    bit [PAGE_W-1:0]   base;
    bit                unstalled;
    bit                lone;
  } request_t;

  typedef struct {
    int             kind;
    bit [CMD_W-1:0] word;
    longint         cycle;
  } event_t;

  // Steering state of the slice as seen at its ports. A copy is replayed for
  // each place of a deferred epoch change (see resolve).
  class steer_state;
    model_entry_t entries [SETS][WAYS];
    bit [31:0]    epoch;
    int           walk_kind;
    bit [31:0]    walk_epoch;
    int           walk_marker;
    int           walk_commands;
    int           walk_entries;
    walk_item_t   walk_list [$];
    bit           done_seen;
    int           dones_unclaimed;
    int           next_request;
    bit           replay;
    bit           window_marker;
    int           window_marker_index;
    bit           deferred;
    int           boundary_at;
    int           window_requests;
    bit           want_window;
    bit           window_walk_done;
    int           early_walks;
    int           early_seen;
    int           allocs;
    int           shadow_reads;
    int           full_candidates;
    int           full_definite;
    int           early_store;
    longint       full_since [SETS];
    longint       full_from  [SETS];
    longint       full_until [SETS];
    int           completed [$];
    string        error;

    function new();
      foreach (entries[set, way]) entries[set][way] = '0;
      foreach (full_since[set]) begin
        full_since[set] = -1;
        full_from[set]  = -1;
        full_until[set] = -1;
      end
      epoch               = 1;
      walk_kind           = 0;
      walk_epoch          = 0;
      walk_marker         = -1;
      walk_commands       = 0;
      walk_entries        = 0;
      done_seen           = 0;
      dones_unclaimed     = 0;
      next_request        = 0;
      replay              = 0;
      window_marker       = 0;
      window_marker_index = -1;
      deferred            = 0;
      boundary_at         = 0;
      window_requests     = 0;
      want_window         = 0;
      window_walk_done    = 0;
      early_walks         = 0;
      early_seen          = 0;
      allocs              = 0;
      shadow_reads        = 0;
      full_candidates     = 0;
      full_definite       = 0;
      early_store         = -1;
      error               = "";
    endfunction

    function steer_state copy();
      copy                     = new();
      copy.entries             = entries;
      copy.epoch               = epoch;
      copy.walk_kind           = walk_kind;
      copy.walk_epoch          = walk_epoch;
      copy.walk_marker         = walk_marker;
      copy.walk_commands       = walk_commands;
      copy.walk_entries        = walk_entries;
      copy.walk_list           = walk_list;
      copy.done_seen           = done_seen;
      copy.dones_unclaimed     = dones_unclaimed;
      copy.next_request        = next_request;
      copy.replay              = replay;
      copy.window_marker       = window_marker;
      copy.window_marker_index = window_marker_index;
      copy.deferred            = deferred;
      copy.boundary_at         = boundary_at;
      copy.window_requests     = window_requests;
      copy.want_window         = want_window;
      copy.window_walk_done    = window_walk_done;
      copy.early_walks         = early_walks;
      copy.early_seen          = early_seen;
      copy.allocs              = allocs;
      copy.shadow_reads        = shadow_reads;
      copy.full_candidates     = full_candidates;
      copy.full_definite       = full_definite;
      copy.early_store         = early_store;
      copy.full_since          = full_since;
      copy.full_from           = full_from;
      copy.full_until          = full_until;
      copy.completed           = completed;
      copy.error               = error;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Field access
  // --------------------------------------------------------------------------
  function automatic bit [SET_W-1:0]  req_set (bit [REQ_W-1:0] word); return word[RQ_SET_LO  +: SET_W];  endfunction
  function automatic bit [TAG_W-1:0]  req_tag (bit [REQ_W-1:0] word); return word[RQ_TAG_LO  +: TAG_W];  endfunction
  function automatic bit [LINE_W-1:0] req_line(bit [REQ_W-1:0] word); return word[RQ_LINE_LO +: LINE_W]; endfunction
  function automatic bit [PAGE_W-1:0] req_home(bit [REQ_W-1:0] word); return word[RQ_SET_LO  +: PAGE_W]; endfunction
  function automatic bit [31:0]       req_host_tag(bit [REQ_W-1:0] word); return word[RQ_HTAG_LO +: HTAG_W]; endfunction

  function automatic bit [3:0]        cmd_kind  (bit [CMD_W-1:0] cmd); return cmd[MC_KIND_LO   +: 4];      endfunction
  function automatic bit [LINE_W-1:0] cmd_line  (bit [CMD_W-1:0] cmd); return cmd[MC_LINE_LO   +: LINE_W]; endfunction
  function automatic bit [PAGE_W-1:0] cmd_page  (bit [CMD_W-1:0] cmd); return cmd[MC_PAGE_LO   +: PAGE_W]; endfunction
  function automatic bit [31:0]       cmd_second(bit [CMD_W-1:0] cmd); return cmd[MC_SECOND_LO +: 32];     endfunction

  function automatic bit [CMD_W-1:0] make_cmd(bit [3:0] kind, bit [LINE_W-1:0] line,
                                            bit [PAGE_W-1:0] page, bit [31:0] second);
    bit [CMD_W-1:0] cmd = '0;
    cmd[MC_KIND_LO   +: 4]      = kind;
    cmd[MC_LINE_LO   +: LINE_W] = line;
    cmd[MC_PAGE_LO   +: PAGE_W] = page;
    cmd[MC_SECOND_LO +: 32]     = second;
    return cmd;
  endfunction

  function automatic longint line_key(bit [PAGE_W-1:0] page, bit [LINE_W-1:0] line);
    return longint'({page, line});
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard with request log, steering model and media memory
  // --------------------------------------------------------------------------
  class scoreboard;
    request_t        requests [$];
    steer_state      model;
    steer_state      window_start;
    event_t          window_events [$];
    bit              window_open;
    bit              window_done;
    int              window_after;
    bit              model_broken;
    int              data_next;
    bit [31:0]       frame_data [longint];
    bit [PAGE_W-1:0] page_map   [bit [PAGE_W-1:0]];
    bit [31:0]       golden     [longint];
    int              last_store [longint];
    longint          cycle;
    int              errors;
    int              n_shadow_read;
    int              n_alloc;
    int              n_full;
    int              latency_max;
    int              latency_count;

    function new();
      errors        = 0;
      cycle         = 0;
      latency_max   = -1;
      latency_count = 0;
      reset();
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= ERROR_LIMIT) $display("BENCH ERROR cycle %0d: %s", cycle, msg);
    endfunction

    // Everything restarts empty after a core reset.
    function void reset();
      model              = new();
      model.next_request = requests.size();
      data_next          = requests.size();
      window_open        = 0;
      window_done        = 0;
      window_after       = 0;
      model_broken       = 0;
      window_events.delete();
      frame_data.delete();
      page_map.delete();
      golden.delete();
      last_store.delete();
      n_shadow_read = 0;
      n_alloc       = 0;
      n_full        = 0;
    endfunction

    function void add(request_t request);
      if (!request.marker && request.word[RQ_STORE])
        last_store[line_key(req_home(request.word), req_line(request.word))] = requests.size();
      requests.push_back(request);
    endfunction

    function void command(bit [CMD_W-1:0] cmd, longint at_cycle);
      event_t event_in;
      event_in.kind  = EVENT_CMD;
      event_in.word  = cmd;
      event_in.cycle = at_cycle;
      check_command(cmd, at_cycle);
      observe(event_in);
    endfunction

    function void port_event(int kind, longint at_cycle);
      event_t event_in;
      event_in.kind  = kind;
      event_in.word  = '0;
      event_in.cycle = at_cycle;
      observe(event_in);
    endfunction

    // A request meets no stall when nothing is in flight and no walk is known.
    function bit idle_for(bit [REQ_W-1:0] word);
      if (model_broken || window_open || data_pending() != 0) return 0;
      if (model.walk_kind != WALK_NONE || model.walk_list.size() != 0 || model.next_request != requests.size()) return 0;
      return !store_would_wait(model, word);
    endfunction

    function string request_text(int index);
      bit [REQ_W-1:0] word = requests[index].word;
      if (requests[index].marker) return $sformatf("marker %0d", index);
      return $sformatf("request %0d (%s tag %0d set %0d line %0d htag %0d, sent in cycle %0d)",
                       index, word[RQ_STORE] ? "store" : "read", req_tag(word), req_set(word), req_line(word),
                       req_host_tag(word), requests[index].cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Media memory of frames behind a page map
    // ------------------------------------------------------------------------
    function bit [PAGE_W-1:0] frame_of(bit [PAGE_W-1:0] page);
      return page_map.exists(page) ? page_map[page] : page;
    endfunction

    function bit [31:0] init_value(bit [PAGE_W-1:0] frame, bit [LINE_W-1:0] line);
      return {1'b1, frame[24:0], line};
    endfunction

    function bit [31:0] media_read(bit [PAGE_W-1:0] page, bit [LINE_W-1:0] line);
      bit [PAGE_W-1:0] frame = frame_of(page);
      longint          key   = line_key(frame, line);
      return frame_data.exists(key) ? frame_data[key] : init_value(frame, line);
    endfunction

    function void media_write(bit [PAGE_W-1:0] page, bit [LINE_W-1:0] line, bit [31:0] value);
      frame_data[line_key(frame_of(page), line)] = value;
    endfunction

    function bit [31:0] golden_of(bit [PAGE_W-1:0] home, bit [LINE_W-1:0] line);
      longint key = line_key(home, line);
      return golden.exists(key) ? golden[key] : init_value(home, line);
    endfunction

    // ------------------------------------------------------------------------
    // Steering model
    // ------------------------------------------------------------------------
    function void model_fail(steer_state state, string msg);
      if (state.error == "") state.error = msg;
    endfunction

    function bit head_is_marker(steer_state state);
      return state.next_request < requests.size() && requests[state.next_request].marker;
    endfunction

    function int markers_ahead(steer_state state);
      int n = state.deferred ? 1 : 0;
      for (int i = state.next_request; i < requests.size(); i++)
        if (requests[i].marker) n++;
      return n;
    endfunction

    function bit set_full(steer_state state, bit [SET_W-1:0] set);
      for (int way = 0; way < WAYS; way++)
        if (!state.entries[set][way].valid) return 0;
      return 1;
    endfunction

    function int find_page(steer_state state, bit [REQ_W-1:0] word);
      for (int way = 0; way < WAYS; way++)
        if (state.entries[req_set(word)][way].valid && state.entries[req_set(word)][way].tag == req_tag(word)) return way;
      return -1;
    endfunction

    function bit store_would_wait(steer_state state, bit [REQ_W-1:0] word);
      return word[RQ_STORE] && find_page(state, word) < 0 && set_full(state, req_set(word));
    endfunction

    function walk_item_t walk_item(bit [3:0] kind, int line, bit [PAGE_W-1:0] page,
                                             bit [PAGE_W-1:0] second, int set, int way);
      walk_item_t item;
      item.cmd  = make_cmd(kind, LINE_W'(line), page, {1'b0, second});
      item.set  = SET_W'(set);
      item.way  = 4'(way);
      item.last = 0;
      return item;
    endfunction

    // Commands of one walk: sets in ascending order, ways in ascending order.
    function void start_walk(steer_state state, int kind, bit [THRESH_W-1:0] threshold);
      state.walk_kind    = kind;
      state.walk_epoch   = state.epoch;
      state.epoch        = state.epoch + 1;
      state.done_seen    = 0;
      state.walk_entries = 0;
      state.walk_list.delete();
      for (int set = 0; set < SETS; set++)
        for (int way = 0; way < WAYS; way++) begin
          model_entry_t    entry = state.entries[set][way];
          bit [PAGE_W-1:0] home  = {entry.tag, SET_W'(set)};
          if (entry.valid && entry.epoch == state.walk_epoch) begin
            if ($countones(entry.lines) <= threshold) begin
              for (int line = 0; line < LINES; line++)
                if (entry.lines[line]) state.walk_list.push_back(walk_item(CMD_COPY, line, entry.shadow, home, set, way));
            end else begin
              for (int line = 0; line < LINES; line++)
                if (!entry.lines[line]) state.walk_list.push_back(walk_item(CMD_COPY, line, home, entry.shadow, set, way));
              state.walk_list.push_back(walk_item(CMD_SWAP, 0, home, entry.shadow, set, way));
            end
            state.walk_list[state.walk_list.size() - 1].last = 1;
            state.walk_entries++;
          end
        end
      state.walk_commands = state.walk_list.size();
    endfunction

    function void walk_end(steer_state state);
      if (state.walk_kind == WALK_MARKER && state.done_seen && state.walk_list.size() == 0) begin
        state.walk_kind = WALK_NONE;
        state.completed.push_back(state.walk_marker);
        if (state.replay && state.walk_marker == state.window_marker_index) state.window_walk_done = 1;
      end
    endfunction

    function void try_claim(steer_state state);
      if (state.walk_kind == WALK_MARKER && !state.done_seen && state.dones_unclaimed > 0) begin
        state.dones_unclaimed--;
        state.done_seen = 1;
        if (state.walk_list.size() > DONE_SLACK)
          model_fail(state, $sformatf("cmt_done while %0d commands of the walk for %s had not been sent",
                               state.walk_list.size(), request_text(state.walk_marker)));
        walk_end(state);
      end
    endfunction

    // Returns 1, without changing the state, where the epoch change of the
    // marker cannot be placed yet because an early walk may still be running.
    function bit take_marker(steer_state state);
      int index = state.next_request;
      if (state.walk_kind == WALK_MARKER) begin
        model_fail(state, $sformatf("%s left the queue while the walk for %s was running",
                             request_text(index), request_text(state.walk_marker)));
        state.next_request++;
        return 0;
      end
      if (state.walk_kind == WALK_EARLY) begin
        if (!state.replay) begin
          state.want_window = 1;
          return 1;
        end
        if (!state.window_marker) return 1;
        state.window_marker   = 0;
        state.deferred        = 1;
        state.window_requests = 0;
        state.next_request++;
        return 0;
      end
      state.next_request++;
      start_walk(state, WALK_MARKER, requests[index].threshold);
      state.walk_marker = index;
      try_claim(state);
      return 0;
    endfunction

    function void place_boundary(steer_state state);
      state.deferred = 0;
      if (state.walk_list.size() != 0)
        model_fail(state, "epoch changed for a marker before the early walk had sent all its commands");
      start_walk(state, WALK_MARKER, requests[state.window_marker_index].threshold);
      state.walk_marker = state.window_marker_index;
      try_claim(state);
    endfunction

    function void start_early(steer_state state);
      bit [REQ_W-1:0] word;
      if (state.next_request >= requests.size() || requests[state.next_request].marker) return;
      if (!requests[state.next_request].word[RQ_STORE]) return;
      word = requests[state.next_request].word;
      if (find_page(state, word) >= 0 || !set_full(state, req_set(word))) return;
      start_walk(state, WALK_EARLY, requests[state.next_request].threshold);
      state.early_walks++;
      state.early_store = state.next_request;
      if (state.early_seen < state.early_walks)
        model_fail(state, $sformatf("early walk for %s sent a command before cmt_early", request_text(state.next_request)));
    endfunction

    function void check_page(steer_state state, int index, bit [PAGE_W-1:0] page, bit [PAGE_W-1:0] expect_page,
                                       string why);
      if (page != expect_page)
        model_fail(state, $sformatf("%s went to page %h, expected %h (%s)", request_text(index), page, expect_page, why));
    endfunction

    // One READ or WRITE against the steering table.
    function void steer(steer_state state, int index, bit [CMD_W-1:0] cmd, longint at_cycle);
      request_t        request  = requests[index];
      bit [SET_W-1:0]  set      = req_set(request.word);
      bit [TAG_W-1:0]  tag      = req_tag(request.word);
      bit [LINE_W-1:0] line     = req_line(request.word);
      bit [PAGE_W-1:0] home     = req_home(request.word);
      bit [PAGE_W-1:0] page     = cmd_page(cmd);
      int              hit      = find_page(state, request.word);
      int              free_way = -1;
      model_entry_t    entry;
      bit [PAGE_W-1:0] shadow;

      for (int way = WAYS - 1; way >= 0; way--)
        if (!state.entries[set][way].valid) free_way = way;

      // reads
      if (!request.word[RQ_STORE]) begin
        if (hit >= 0 && state.entries[set][hit].lines[line]) begin
          entry = state.entries[set][hit];
          if (page == entry.shadow) state.shadow_reads++;
          else if (!(entry.epoch != state.epoch && page == home))
            check_page(state, index, page, entry.shadow, "line set in its entry");
        end else
          check_page(state, index, page, home, "no entry or line clear");
        return;
      end

      // stores with an entry
      if (hit >= 0 && state.entries[set][hit].epoch != state.epoch) begin
        model_fail(state, $sformatf("%s wrote page %h before the walker had cleared its committing entry (way %0d)",
                             request_text(index), page, hit));
        return;
      end
      if (hit >= 0) begin
        entry = state.entries[set][hit];
        if (request.enable) begin
          check_page(state, index, page, entry.shadow, "current entry");
          state.entries[set][hit].lines[line] = 1;
        end else
          check_page(state, index, page, entry.lines[line] ? entry.shadow : home, "current entry, ENABLE 0");
        return;
      end

      // stores without an entry
      if (free_way < 0 || state.full_since[set] >= 0 || state.full_until[set] >= request.cycle) state.full_candidates++;
      if (!request.enable) begin
        check_page(state, index, page, home, "no entry, ENABLE 0");
        return;
      end
      if (free_way < 0) begin
        model_fail(state, $sformatf("%s wrote page %h while its set was full", request_text(index), page));
        return;
      end

      // A store alone in the slice, whose set was full when it was sent and
      // stayed full well past its lookup, found its set full for certain.
      if (request.lone && index != state.early_store && state.full_from[set] >= 0
          && state.full_from[set] <= request.cycle && state.full_until[set] - request.cycle >= FULL_MARGIN)
        state.full_definite++;

      shadow = request.base + PAGE_W'(SETS * free_way) + PAGE_W'(set);
      check_page(state, index, page, shadow, $sformatf("new entry in way %0d", free_way));
      entry.valid                  = 1;
      entry.epoch                  = state.epoch;
      entry.tag                    = tag;
      entry.shadow                 = shadow;
      entry.lines                  = '0;
      entry.lines[line]            = 1;
      state.entries[set][free_way] = entry;
      state.allocs++;
      if (set_full(state, set)) begin
        state.full_since[set] = at_cycle;
        state.full_from[set]  = at_cycle;
      end
    endfunction

    function bit take_access(steer_state state, event_t event_in);
      while (head_is_marker(state))
        if (take_marker(state)) return 1;
      if (state.next_request >= requests.size()) begin
        model_fail(state, $sformatf("command %h answers no request", event_in.word));
        return 0;
      end
      if (state.deferred && state.window_requests == state.boundary_at) place_boundary(state);
      if (state.deferred) state.window_requests++;
      steer(state, state.next_request, event_in.word, event_in.cycle);
      state.next_request++;
      return 0;
    endfunction

    function bit take_walk_command(steer_state state, event_t event_in);
      walk_item_t item;
      bit         was_full;
      if (state.walk_list.size() == 0) begin
        if (state.walk_kind == WALK_MARKER) begin
          model_fail(state, $sformatf("walker command %h after the last command of the walk for %s",
                               event_in.word, request_text(state.walk_marker)));
          return 0;
        end
        if (!state.deferred && head_is_marker(state))
          if (take_marker(state)) return 1;
        if (state.deferred) place_boundary(state);
        else if (state.walk_kind != WALK_MARKER) start_early(state);
        if (state.walk_list.size() == 0) begin
          model_fail(state, $sformatf("walker command %h with no walk that could send it", event_in.word));
          return 0;
        end
      end
      item = state.walk_list.pop_front();
      if (event_in.word != item.cmd) begin
        model_fail(state, $sformatf("walker sent %h, expected %h (set %0d way %0d)",
                                    event_in.word, item.cmd, item.set, item.way));
        return 0;
      end
      if (item.last) begin
        was_full                                      = set_full(state, item.set);
        state.entries[item.set][int'(item.way)].valid = 0;
        if (was_full) begin
          state.full_since[item.set] = -1;
          state.full_until[item.set] = event_in.cycle;
        end
      end
      walk_end(state);
      return 0;
    endfunction

    function bit take_done(steer_state state);
      if (!(state.walk_kind == WALK_MARKER && !state.done_seen) && !state.deferred && head_is_marker(state))
        if (take_marker(state)) return 1;
      state.dones_unclaimed++;
      if (state.deferred) place_boundary(state);
      try_claim(state);
      if (state.dones_unclaimed > markers_ahead(state)) begin
        model_fail(state, "cmt_done with no marker left to answer");
        state.dones_unclaimed--;
      end
      return 0;
    endfunction

    function bit apply_event(steer_state state, event_t event_in);
      bit [3:0] kind;
      if (event_in.kind == EVENT_DONE) return take_done(state);
      if (event_in.kind == EVENT_EARLY) begin
        state.early_seen++;
        return 0;
      end
      kind = cmd_kind(event_in.word);
      if (kind == CMD_READ || kind == CMD_WRITE) return take_access(state, event_in);
      if (kind == CMD_COPY || kind == CMD_SWAP) return take_walk_command(state, event_in);
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Data checks of every command
    // ------------------------------------------------------------------------
    function int data_pending();
      int n = 0;
      for (int i = data_next; i < requests.size(); i++)
        if (!requests[i].marker) n++;
      return n;
    endfunction

    function void home_check(int marker_idx);
      int bad = 0;
      foreach (last_store[key]) begin
        bit [PAGE_W-1:0] home = PAGE_W'(key >> LINE_W);
        bit [LINE_W-1:0] line = LINE_W'(key);
        if (last_store[key] < marker_idx && media_read(home, line) != golden_of(home, line)) begin
          bad++;
          if (bad <= 3)
            fail($sformatf("after the walk for %s, home page %h line %0d holds %h, expected %h",
                           request_text(marker_idx), home, line, media_read(home, line), golden_of(home, line)));
        end
      end
    endfunction

    function void check_command(bit [CMD_W-1:0] cmd, longint at_cycle);
      bit [3:0]        kind         = cmd_kind(cmd);
      bit [LINE_W-1:0] line         = cmd_line(cmd);
      bit [PAGE_W-1:0] page         = cmd_page(cmd);
      bit [31:0]       second_field = cmd_second(cmd);
      request_t        request;
      int              index;
      bit [31:0]       got;
      bit [31:0]       want;

      if (cmd[MC_SECOND_LO + 32 +: 7] != 0) fail($sformatf("command %h has bits 38:32 set", cmd));

      case (kind)
        CMD_READ, CMD_WRITE: begin
          while (data_next < requests.size() && requests[data_next].marker) data_next++;
          if (data_next >= requests.size()) begin
            fail($sformatf("command %h with no request left to answer", cmd));
            return;
          end
          index   = data_next;
          request = requests[index];
          data_next++;
          if ((kind == CMD_WRITE) != request.word[RQ_STORE] || second_field != req_host_tag(request.word)
              || line != req_line(request.word)) begin
            fail($sformatf("command %h does not answer %s (kind, tag or line, or order)", cmd, request_text(index)));
            return;
          end
          if (request.unstalled) begin
            latency_count++;
            if (int'(at_cycle - request.cycle) > latency_max) latency_max = int'(at_cycle - request.cycle);
            if (at_cycle - request.cycle > LATENCY_LIMIT)
              fail($sformatf("%s met no stall and took %0d cycles", request_text(index), at_cycle - request.cycle));
          end
          if (kind == CMD_WRITE) begin
            media_write(page, line, second_field);
            golden[line_key(req_home(request.word), line)] = second_field;
          end else begin
            got  = media_read(page, line);
            want = golden_of(req_home(request.word), line);
            if (got != want)
              fail($sformatf("%s read %h from page %h, latest stored value is %h", request_text(index), got, page, want));
          end
        end
        CMD_COPY: begin
          if (second_field[31]) fail($sformatf("COPY %h has bit 31 set", cmd));
          media_write(second_field[PAGE_W-1:0], line, media_read(page, line));
        end
        CMD_SWAP: begin
          bit [PAGE_W-1:0] home_frame   = frame_of(page);
          bit [PAGE_W-1:0] shadow_frame = frame_of(second_field[PAGE_W-1:0]);
          if (second_field[31] || line != 0) fail($sformatf("SWAP %h has a line or bit 31 set", cmd));
          page_map[page]            = shadow_frame;
          page_map[second_field[PAGE_W-1:0]] = home_frame;
        end
        default: fail($sformatf("command %h has an unknown kind", cmd));
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard front end
    // ------------------------------------------------------------------------
    function void report_state();
      if (model.error != "") begin
        fail(model.error);
        model.error = "";
      end
      while (model.completed.size() != 0) home_check(model.completed.pop_front());
    endfunction

    function void open_window(event_t evs [$]);
      window_start                     = model.copy();
      window_start.window_marker       = 1;
      window_start.window_marker_index = model.next_request;
      window_start.want_window         = 0;
      window_events                    = evs;
      window_open                      = 1;
      window_done                      = 0;
      window_after                     = 0;
      foreach (evs[i]) begin
        if (evs[i].kind == EVENT_DONE) window_done = 1;
        else if (evs[i].kind == EVENT_CMD && window_done) window_after++;
      end
    endfunction

    // A marker that leaves the queue during an early walk changes the epoch
    // when that walk ends, which the ports do not show. Every place of that
    // change in the request order is tried, and the first one that explains
    // every command since the marker is kept.
    function bit resolve(bit quiet);
      int         n_accesses = 0;
      int         best_i     = -1;
      string      best_err   = "";
      steer_state good       = null;
      int         good_stop  = -1;
      event_t     rest [$];

      foreach (window_events[i])
        if (window_events[i].kind == EVENT_CMD && cmd_kind(window_events[i].word) inside {CMD_READ, CMD_WRITE}) n_accesses++;

      for (int k = 0; k <= n_accesses && good == null; k++) begin
        steer_state trial   = window_start.copy();
        int         stop_at = -1;
        int         i;
        trial.replay      = 1;
        trial.boundary_at = k;
        for (i = 0; i < window_events.size(); i++) begin
          if (apply_event(trial, window_events[i])) begin
            stop_at = i;
            break;
          end
          if (trial.error != "") break;
        end
        if (trial.error == "" && stop_at < 0 && quiet && trial.deferred) place_boundary(trial);
        if (trial.error == "" && trial.window_walk_done) begin
          good      = trial;
          good_stop = stop_at;
        end else if (i > best_i) begin
          best_i   = i;
          best_err = trial.error != "" ? trial.error : "the walk for the marker did not end";
        end
      end

      if (good == null) begin
        if (quiet) begin
          fail($sformatf("no place of the epoch change for %s explains the commands: %s",
                         request_text(window_start.window_marker_index), best_err));
          model_broken = 1;
          window_open  = 0;
        end
        return 0;
      end

      model                  = good;
      model.replay           = 0;
      model.window_marker    = 0;
      model.window_walk_done = 0;
      window_open            = 0;
      report_state();
      if (good_stop >= 0) begin
        for (int i = good_stop; i < window_events.size(); i++) rest.push_back(window_events[i]);
        open_window(rest);
      end
      return 1;
    endfunction

    function void observe(event_t event_in);
      event_t one [$];
      if (model_broken) return;
      if (window_open) begin
        window_events.push_back(event_in);
        if (event_in.kind == EVENT_DONE) window_done = 1;
        else if (event_in.kind == EVENT_CMD && window_done) window_after++;
        if (window_done && (window_after == DONE_SLACK + 1 || (window_after > DONE_SLACK && window_after % 64 == 0)))
          void'(resolve(0));
        return;
      end
      if (apply_event(model, event_in)) begin
        model.want_window = 0;
        one.push_back(event_in);
        open_window(one);
        return;
      end
      report_state();
    endfunction

    // At a quiet point every walk has ended and the event counts agree.
    function void settle();
      event_t none [$];
      if (model_broken) return;
      if (window_open) void'(resolve(1));
      while (!model_broken && !window_open && head_is_marker(model)) begin
        if (take_marker(model)) begin
          model.want_window = 0;
          open_window(none);
          void'(resolve(1));
        end
        report_state();
      end
      if (model_broken) return;
      if (model.next_request != requests.size())
        fail($sformatf("%0d requests were not answered", requests.size() - model.next_request));
      if (model.walk_kind == WALK_MARKER)
        fail($sformatf("walk for %s did not end (%0d commands missing, cmt_done %0d)",
                       request_text(model.walk_marker), model.walk_list.size(), model.done_seen));
      else if (model.walk_list.size() != 0)
        fail($sformatf("early walk ended with %0d commands missing", model.walk_list.size()));
      if (model.early_seen != model.early_walks)
        fail($sformatf("%0d cmt_early pulses for %0d early walks", model.early_seen, model.early_walks));
      if (model.dones_unclaimed != 0)
        fail($sformatf("%0d cmt_done pulses with no walk", model.dones_unclaimed));
      if (n_alloc != model.allocs)
        fail($sformatf("stat_alloc pulsed %0d times for %0d new entries", n_alloc, model.allocs));
      if (n_shadow_read != model.shadow_reads)
        fail($sformatf("stat_shadow_read pulsed %0d times for %0d shadow reads", n_shadow_read, model.shadow_reads));
      if (n_full < model.early_walks + model.full_definite || n_full > model.full_candidates)
        fail($sformatf("stat_full pulsed %0d times, expected %0d to %0d",
                       n_full, model.early_walks + model.full_definite, model.full_candidates));
    endfunction

  endclass

endpackage

module slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bonaire_pkg::*;
  import slice_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Bench settings
  // --------------------------------------------------------------------------
  localparam longint WATCHDOG     = 60000;
  localparam int     DRAIN_LIMIT  = 12000;
  localparam int     QUIET        = 12;
  localparam int     CLEAR_MIN    = SETS - 1;
  localparam int     COMMIT_SLACK = 48;
  localparam int     RATE_WINDOW  = 256;
  localparam int     CLEAR_WAIT   = 16;
  localparam int     WAIT_SLACK   = 4;
  localparam int     IDLE_CYCLES  = 1200;

  localparam int SEND_REQUEST = 0;
  localparam int SEND_MARKER  = 1;
  localparam int SEND_GAP     = 2;

  localparam bit [PAGE_W-1:0] BASE_A      = 31'h2aaa_aaaa;
  localparam bit [PAGE_W-1:0] BASE_B      = 31'h5555_5555;
  localparam bit [PAGE_W-1:0] BASE_WRAP   = 31'h7fff_ff00;
  localparam bit [REQ_W-1:0]  MARKER_WORD = REQ_W'(1) << RQ_MARKER;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  typedef struct {
    int             kind;
    bit [REQ_W-1:0] word;
  } spine_item_t;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic                clk              = 1'b0;
  logic                rst_n            = 1'b0;
  logic                sreq_valid       = 1'b0;
  logic [REQ_W-1:0]    sreq_data        = '0;
  logic                sreq_credit;
  logic                cmt_done;
  logic                cmt_early;
  logic                cfg_enable       = 1'b0;
  logic [THRESH_W-1:0] cfg_threshold    = THRESHOLD_RESET;
  logic [PAGE_W-1:0]   cfg_shadow_base  = '0;
  logic                stat_shadow_read;
  logic                stat_alloc;
  logic                stat_full;
  logic                scan_en          = 1'b0;
  logic [CHAINS-1:0]   scan_in          = '0;
  logic [CHAINS-1:0]   scan_out;
  logic                media_valid;
  logic [CMD_W-1:0]    media_cmd;
  logic                media_credit     = 1'b0;
  logic [PT_W-1:0]     pt_in            = '0;
  logic [PT_W-1:0]     pt_out;

  bonaire_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .sreq_valid       (sreq_valid),
    .sreq_data        (sreq_data),
    .sreq_credit      (sreq_credit),
    .cmt_done         (cmt_done),
    .cmt_early        (cmt_early),
    .cfg_enable       (cfg_enable),
    .cfg_threshold    (cfg_threshold),
    .cfg_shadow_base  (cfg_shadow_base),
    .stat_shadow_read (stat_shadow_read),
    .stat_alloc       (stat_alloc),
    .stat_full        (stat_full),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .media_valid      (media_valid),
    .media_cmd        (media_cmd),
    .media_credit     (media_credit),
    .pt_in            (pt_in),
    .pt_out           (pt_out)
  );

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  real period_ns = 0.714;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  string     test_name  = "workload";
  int        seed       = 1;
  longint    cycle      = 0;
  scoreboard board;
  event      stepped;
  bit [31:0] seed_state = 32'h1234_5678;
  bit [31:0] bus_state  = 32'h9e37_79b9;
  bit [31:0] next_host_tag  = 1;

  // reset
  int     reset_left         = 0;
  bit     reset_valid        = 0;
  longint release_cycle      = 0;
  bit     outputs_known      = 0;
  bit     first_credit_seen  = 0;
  longint first_credit_cycle = 0;
  longint first_send_cycle   = -1;

  // spine
  spine_item_t spine_queue [$];
  int          req_credits      = 0;
  bit          credit_in        = 0;
  bit          spine_hold       = 0;
  bit          sequence_running = 0;
  bit          sequence_host    = 0;
  bit          marker_sent      = 0;
  bit          host_held        = 0;
  bit          early_held       = 0;
  longint      marker_cycle     = 0;
  longint      sequence_length  = 0;
  bit          walk_timed       = 0;
  bit          stores_in_walk   = 0;
  longint      credit_cycles    = 0;
  int          sequences        = 0;
  int          host_commits     = 0;
  int          sent_reads       = 0;
  int          sent_stores      = 0;

  // media controller
  int     media_buffers     = MEDIA_CREDITS;
  int     media_first       = 16;
  int     media_delay       = 1;
  int     media_jitter      = 0;
  int     media_trickle     = 0;
  bit     media_hold        = 0;
  longint media_due [$];
  longint media_last_credit = 0;
  longint media_last_cmd    = 0;
  int     media_given       = 0;
  int     media_taken       = 0;

  // port events
  int n_early = 0;
  int n_done  = 0;

  // SRAM enable check
  int sram_calm_cycles  = 0;
  int sram_reset_cycles = 0;
  int sram_reset_age    = 0;
  bit sram_armed        = 0;

  // idle stretch, inputs held from the start
  bit                  idle_stretch   = 0;
  int                  idle_left      = 0;
  longint              idle_first     = 0;
  bit [REQ_W-1:0]      idle_data      = '0;
  bit [PT_W-1:0]       idle_pt        = '0;
  bit                  idle_enable    = 0;
  bit [THRESH_W-1:0]   idle_threshold = '0;
  bit [PAGE_W-1:0]     idle_base      = '0;

  // one store and the last command of one entry, seen at the media port
  bit [31:0]       watch_tag   = '0;
  bit [PAGE_W-1:0] watch_page  = '0;
  bit [LINE_W-1:0] watch_line  = '0;
  longint          watch_sent  = -1;
  longint          watch_write = -1;
  longint          watch_clear = -1;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  function automatic void fail(string msg);
    board.fail(msg);
  endfunction

  task automatic finish_run();
    board.errors += sram_enable_pkg::finish(WAYS, 1);
    if (board.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", board.errors, test_name);
      $fatal(1, "slice_tb: test %s failed", test_name);
    end
  endtask

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // An own generator is used so that both simulators draw one sequence.
  function automatic bit [31:0] random_word();
    seed_state ^= seed_state << 13;
    seed_state ^= seed_state >> 17;
    seed_state ^= seed_state << 5;
    return seed_state;
  endfunction

  function automatic int random_range(int lo, int hi);
    return lo + int'(random_word() % (hi - lo + 1));
  endfunction

  function automatic bit [31:0] random_bus();
    bus_state ^= bus_state << 13;
    bus_state ^= bus_state >> 17;
    bus_state ^= bus_state << 5;
    return bus_state;
  endfunction

  // --------------------------------------------------------------------------
  // Bench state after a core reset
  // --------------------------------------------------------------------------
  function automatic void print_cfg();
    $display("TRACE CFG %0d %0d %h", cfg_enable, cfg_threshold, {49'b0, cfg_shadow_base});
  endfunction

  function automatic void bench_reset();
    spine_queue.delete();
    req_credits      = 0;
    credit_in        = 0;
    spine_hold       = 0;
    sequence_running = 0;
    marker_sent      = 0;
    host_held        = 0;
    early_held       = 0;
    media_due.delete();
    media_hold        = 0;
    media_given       = 0;
    media_taken       = 0;
    first_credit_seen = 0;
    first_send_cycle  = -1;
    board.reset();
    n_early         = 0;
    n_done          = 0;
    cfg_enable      = 1'b0;
    cfg_threshold   = THRESHOLD_RESET;
    cfg_shadow_base = '0;
  endfunction

  // --------------------------------------------------------------------------
  // Spine model
  // --------------------------------------------------------------------------
  function automatic bit unstalled_now(spine_item_t item);
    if (item.kind != SEND_REQUEST || sequence_running || host_held || early_held) return 0;
    if (media_hold || media_given - media_taken < 2) return 0;
    return board.idle_for(item.word);
  endfunction

  // Walk bound of a marker that found the slice idle and had no store behind it.
  function automatic void check_walk_time();
    int bound = SETS * 4 + 4 * (board.model.walk_commands + board.model.walk_entries) + COMMIT_SLACK;
    if (!walk_timed || stores_in_walk || board.window_open || board.model_broken) return;
    if (credit_cycles > bound)
      fail($sformatf("walk took %0d cycles of media credit, bound %0d", credit_cycles, bound));
  endfunction

  function automatic void start_sequence();
    spine_item_t marker_item;
    marker_item.kind = SEND_MARKER;
    marker_item.word = MARKER_WORD;
    sequence_running = 1;
    sequence_host    = host_held;
    marker_sent      = 0;
    host_held        = 0;
    early_held       = 0;
    sequences++;
    spine_queue.push_back(marker_item);
  endfunction

  function automatic void send_word(spine_item_t item);
    request_t request;
    request.word      = item.word;
    request.marker    = item.kind == SEND_MARKER;
    request.cycle     = cycle;
    request.enable    = cfg_enable;
    request.threshold = cfg_threshold;
    request.base      = cfg_shadow_base;
    request.unstalled = unstalled_now(item);
    request.lone      = board.data_pending() == 0 && !media_hold && media_trickle == 0
                        && media_given - media_taken >= 2;
    req_credits--;
    sreq_valid = 1'b1;
    sreq_data  = item.word;
    if (first_send_cycle < 0) first_send_cycle = cycle;
    if (request.marker) begin
      $display("TRACE MARK %0d 0", cycle);
      marker_sent    = 1;
      marker_cycle   = cycle;
      walk_timed     = board.data_pending() == 0;
      credit_cycles  = 0;
      stores_in_walk = 0;
    end else begin
      $display("TRACE REQ %0d 0 %h", cycle, item.word);
      if (item.word[RQ_STORE]) sent_stores++;
      else                     sent_reads++;
      if (item.word[RQ_STORE] && sequence_running) stores_in_walk = 1;
      if (item.word[RQ_STORE] && req_host_tag(item.word) == watch_tag) watch_sent = cycle;
    end
    board.add(request);
  endfunction

  function automatic void spine_drive();
    if (!sequence_running && (host_held || early_held)) start_sequence();
    if (spine_queue.size() != 0 && spine_queue[0].kind == SEND_GAP) void'(spine_queue.pop_front());
    else if (spine_queue.size() != 0 && req_credits > 0 && !spine_hold) send_word(spine_queue.pop_front());
    if (credit_in) begin
      req_credits++;
      if (req_credits > REQ_DEPTH) fail($sformatf("slice returned more than %0d request credits", REQ_DEPTH));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Media controller model
  // --------------------------------------------------------------------------
  function automatic void media_command(longint at_cycle);
    longint due = at_cycle + 1 + media_delay + (media_jitter > 0 ? random_range(0, media_jitter) : 0);
    media_taken++;
    media_last_cmd = at_cycle;
    if (media_taken > media_given)
      fail($sformatf("media command sent without a credit (%0d commands, %0d credits)", media_taken, media_given));
    if (media_due.size() != 0 && media_due[$] > due) due = media_due[$];
    media_due.push_back(due);
  endfunction

  function automatic void media_drive();
    if (media_hold || media_due.size() == 0 || media_due[0] > cycle) return;
    if (media_trickle > 0 && cycle - media_last_credit < media_trickle) return;
    void'(media_due.pop_front());
    media_credit      = 1'b1;
    media_last_credit = cycle;
    media_given++;
  endfunction

  function automatic void media_rush();
    foreach (media_due[i])
      if (media_due[i] > cycle + 1) media_due[i] = cycle + 1;
  endfunction

  // --------------------------------------------------------------------------
  // Cycle process, outputs sampled before inputs are driven
  // --------------------------------------------------------------------------
  function automatic void sample();
    credit_in = 1'b0;

    if (idle_stretch && {sreq_credit, cmt_done, cmt_early, media_valid, stat_shadow_read, stat_alloc, stat_full} !== '0)
      fail($sformatf("output event in the idle stretch: credit %b done %b early %b media_valid %b stat %b%b%b",
                     sreq_credit, cmt_done, cmt_early, media_valid, stat_shadow_read, stat_alloc, stat_full));

    if (pt_out !== pt_in) fail("pt_out is not pt_in of the previous cycle");

    if (rst_n === 1'b0) outputs_known = 1;
    if (outputs_known) begin
      if ($isunknown({sreq_credit, cmt_done, cmt_early, media_valid, stat_shadow_read, stat_alloc, stat_full}))
        fail($sformatf("unknown value on an output: credit %b done %b early %b media_valid %b stat %b%b%b",
                       sreq_credit, cmt_done, cmt_early, media_valid, stat_shadow_read, stat_alloc, stat_full));
      if (media_valid === 1'b1 && $isunknown(media_cmd)) fail("unknown bits in media_cmd");
    end

    if (rst_n === 1'b0) begin
      if (outputs_known && (sreq_credit || cmt_done || cmt_early || media_valid
                            || stat_shadow_read || stat_alloc || stat_full))
        fail("credit, valid or event output asserted in reset");
      return;
    end

    if (sequence_running && marker_sent && media_given - media_taken > 0) credit_cycles++;
    if (stat_shadow_read === 1'b1) board.n_shadow_read++;
    if (stat_alloc === 1'b1)       board.n_alloc++;
    if (stat_full === 1'b1)        board.n_full++;

    if (sreq_credit === 1'b1) begin
      credit_in = 1'b1;
      if (!first_credit_seen) begin
        first_credit_seen  = 1;
        first_credit_cycle = cycle;
        if (cycle - release_cycle < CLEAR_MIN)
          fail($sformatf("first request credit %0d cycles after reset, before the SRAM clear could end",
                         cycle - release_cycle));
      end
    end

    if (cmt_early === 1'b1) begin
      $display("TRACE EARLY %0d 0", cycle);
      n_early++;
      early_held = 1;
      board.port_event(EVENT_EARLY, cycle);
    end

    if (cmt_done === 1'b1) begin
      $display("TRACE DONE %0d", cycle);
      n_done++;
      if (!sequence_running || !marker_sent) fail("cmt_done with no marker sent");
      else begin
        sequence_running = 0;
        sequence_length  = cycle - marker_cycle;
        if (sequence_host) host_commits++;
      end
      board.port_event(EVENT_DONE, cycle);
      check_walk_time();
    end

    if (media_valid === 1'b1) begin
      $display("TRACE CMD %0d 0 %h", cycle, media_cmd);
      media_command(cycle);
      if (cmd_kind(media_cmd) == CMD_WRITE && cmd_second(media_cmd) == watch_tag) watch_write = cycle;
      if (cmd_kind(media_cmd) == CMD_COPY && cmd_second(media_cmd) == {1'b0, watch_page}
          && cmd_line(media_cmd) == watch_line)
        watch_clear = cycle;
      board.command(media_cmd, cycle);
    end
  endfunction

  function automatic void drive();
    sreq_valid   = 1'b0;
    media_credit = 1'b0;
    if (!idle_stretch) begin
      sreq_data = {random_bus(), random_bus(), 16'(random_bus())};
      for (int i = 0; i < PT_W / 32; i++) pt_in[32*i +: 32] = random_bus();
    end

    if (reset_left > 0) begin
      if (rst_n) begin
        $display("TRACE RESET %0d", cycle);
        bench_reset();
        print_cfg();
        if (reset_valid) begin
          sreq_valid = 1'b1;
          sreq_data  = {32'hdead_0001, 2'b01, 46'h0123_4567_8040};
        end
      end
      rst_n = 1'b0;
      reset_left--;
      return;
    end

    if (!rst_n) begin
      rst_n         = 1'b1;
      release_cycle = cycle + 1;
      for (int i = 0; i < media_buffers; i++) media_due.push_back(release_cycle + media_first);
      return;
    end

    spine_drive();
    media_drive();
  endfunction

  // --------------------------------------------------------------------------
  // SRAM enables
  // --------------------------------------------------------------------------
  // Nothing waits in the spine, the slice or the media channel.
  function automatic bit slice_calm();
    return spine_queue.size() == 0 && !sequence_running && !host_held && !early_held
           && board.data_pending() == 0 && media_given - media_taken == media_buffers && media_due.size() == 0
           && (board.model_broken || board.window_open || board.model.walk_list.size() == 0);
  endfunction

  // Judged from the third cycle of the first reset, when every unit of the
  // slice has taken it. The slice counts as idle once its clear has returned
  // the first credit and it has been calm for QUIET cycles. An edge after
  // three edges in reset finds every way unit in reset.
  function automatic void check_sram_enables();
    bit calm = rst_n && first_credit_seen && slice_calm() && cycle - media_last_cmd > 1;
    bit held = sram_reset_cycles >= 3;
    sram_calm_cycles  = calm ? sram_calm_cycles + 1 : 0;
    sram_reset_cycles = rst_n ? 0 : sram_reset_cycles + 1;
    sram_reset_age    = rst_n ? sram_reset_age + 1 : 0;
    if (sram_reset_cycles >= 3) sram_armed = 1;
    sram_enable_pkg::close_cycle(sram_armed, sram_calm_cycles >= QUIET, sram_reset_age < 16, held);
    while (sram_enable_pkg::messages.size() != 0) fail(sram_enable_pkg::messages.pop_front());
  endfunction

  // --------------------------------------------------------------------------
  // Idle stretch
  // --------------------------------------------------------------------------
  // Inputs of the stretch: no request or marker, request data and pass-through
  // bus held at their last value, no media credit (all returned before it),
  // configuration unchanged, reset released and scan inputs 0.
  function automatic void check_idle_inputs();
    if (sreq_valid !== 1'b0) fail("request or marker sent in the idle stretch");
    if (sreq_data !== idle_data || pt_in !== idle_pt || media_credit !== 1'b0
        || rst_n !== 1'b1 || scan_en !== 1'b0 || scan_in !== '0 || cfg_enable !== idle_enable
        || cfg_threshold !== idle_threshold || cfg_shadow_base !== idle_base)
      fail("inputs changed in the idle stretch");
  endfunction

  task automatic run_idle_stretch();
    longint t0 = cycle;
    longint edges;
    drain();
    while (sram_calm_cycles < QUIET) begin
      step();
      if (cycle - t0 > DRAIN_LIMIT) begin
        fail("slice never calm before the idle stretch");
        return;
      end
    end

    idle_data      = sreq_data;
    idle_pt        = pt_in;
    idle_enable    = cfg_enable;
    idle_threshold = cfg_threshold;
    idle_base      = cfg_shadow_base;
    idle_left      = IDLE_CYCLES;
    step();
    idle_first = cycle;
    edges      = sram_enable_pkg::edges_total();
    while (idle_left > 0 || idle_stretch) step();
    edges = sram_enable_pkg::edges_total() - edges;

    $display("idle stretch: %0d cycles from cycle %0d, %0d SRAM clock edges, %0d calm cycles at its end",
             IDLE_CYCLES, idle_first, edges, sram_calm_cycles);
    if (edges != 0) fail($sformatf("%0d SRAM clock edges in the idle stretch", edges));
    if (sram_calm_cycles < IDLE_CYCLES + QUIET) fail("slice not calm through the idle stretch");
  endtask

  always @(negedge clk) begin
    cycle++;
    board.cycle = cycle;
    sample();
    idle_stretch = idle_left > 0;
    if (idle_stretch) idle_left--;
    drive();
    if (idle_stretch) check_idle_inputs();
    check_sram_enables();
    if (cycle > WATCHDOG) fail("watchdog: run did not end");
    if (cycle > WATCHDOG || board.errors >= ERROR_LIMIT) finish_run();
    -> stepped;
  end

  task automatic step();
    @(stepped);
  endtask

  task automatic idle(int n);
    repeat (n) step();
  endtask

  // --------------------------------------------------------------------------
  // Traffic generation
  // --------------------------------------------------------------------------
  function automatic bit [REQ_W-1:0] req_word(bit store, int tag, int set, int line);
    bit [REQ_W-1:0] word = '0;
    word[RQ_HTAG_LO +: HTAG_W] = next_host_tag;
    word[RQ_STORE]             = store;
    word[RQ_TAG_LO  +: TAG_W]  = TAG_W'(tag);
    word[RQ_SET_LO  +: SET_W]  = SET_W'(set);
    word[RQ_LINE_LO +: LINE_W] = LINE_W'(line);
    word[5:0]                  = 6'(random_word());
    next_host_tag++;
    return word;
  endfunction

  function automatic void push_req(bit store, int tag, int set, int line);
    spine_item_t item;
    item.kind = SEND_REQUEST;
    item.word = req_word(store, tag, set, line);
    spine_queue.push_back(item);
  endfunction

  function automatic void push_store(int tag, int set, int line);
    push_req(1, tag, set, line);
  endfunction

  function automatic void push_read(int tag, int set, int line);
    push_req(0, tag, set, line);
  endfunction

  function automatic void push_gap(int n);
    spine_item_t item;
    item.kind = SEND_GAP;
    item.word = '0;
    repeat (n) spine_queue.push_back(item);
  endfunction

  function automatic void fill_page(int tag, int set, int first, int n);
    for (int line = first; line < first + n; line++) push_store(tag, set, line);
  endfunction

  function automatic void commit();
    host_held = 1;
    if (!sequence_running) start_sequence();
  endfunction

  task automatic wait_spine();
    longint t0 = cycle;
    while (spine_queue.size() != 0) begin
      step();
      if (cycle - t0 > DRAIN_LIMIT) begin
        fail($sformatf("spine could not send for %0d cycles", DRAIN_LIMIT));
        return;
      end
    end
  endtask

  task automatic wait_answered();
    longint t0 = cycle;
    while (spine_queue.size() != 0 || board.data_pending() != 0) begin
      step();
      if (cycle - t0 > DRAIN_LIMIT) begin
        fail($sformatf("%0d requests not answered after %0d cycles", board.data_pending(), DRAIN_LIMIT));
        return;
      end
    end
  endtask

  // Wait until nothing is in flight, then check the walks and event counts.
  task automatic drain();
    longint t0    = cycle;
    int     quiet = 0;
    media_hold = 0;
    spine_hold = 0;
    forever begin
      bit calm = slice_calm();
      quiet = (calm && cycle - media_last_cmd > 1) ? quiet + 1 : 0;
      if (quiet >= QUIET && (req_credits == REQ_DEPTH || quiet >= QUIET + 2 * REQ_DEPTH)) break;
      if (cycle - t0 > DRAIN_LIMIT) begin
        fail($sformatf("slice did not drain in %0d cycles (queued %0d, unanswered %0d, sequence %0d, credits held %0d)",
                       DRAIN_LIMIT, spine_queue.size(), board.data_pending(), sequence_running, media_given - media_taken));
        break;
      end
      step();
    end
    if (rst_n && req_credits != REQ_DEPTH)
      fail($sformatf("spine holds %0d request credits with the slice idle, %0d expected", req_credits, REQ_DEPTH));
    board.settle();
  endtask

  // Changes of SHADOW_BASE are made while ENABLE is 0.
  task automatic configure(bit enable, int threshold, bit [PAGE_W-1:0] base);
    drain();
    if (base != cfg_shadow_base) begin
      if (cfg_enable) begin
        cfg_enable = 1'b0;
        print_cfg();
        idle(2);
      end
      cfg_shadow_base = base;
      cfg_threshold   = THRESH_W'(threshold);
      print_cfg();
      idle(2);
    end
    cfg_enable    = enable;
    cfg_threshold = THRESH_W'(threshold);
    print_cfg();
    idle(2);
  endtask

  task automatic do_reset(int hold, bit with_valid);
    reset_left  = hold;
    reset_valid = with_valid;
    while (reset_left > 0 || !rst_n) step();
  endtask

  task automatic wait_credits();
    longint t0 = cycle;
    while (req_credits < REQ_DEPTH || media_given < media_buffers) begin
      step();
      if (cycle - t0 > 2 * SETS + 200) begin
        fail($sformatf("credits after reset: %0d request, %0d media", req_credits, media_given));
        return;
      end
    end
  endtask

  task automatic start_run();
    reset_left = 4;
    bench_reset();
    $display("TRACE RESET 0");
    print_cfg();
    while (reset_left > 0 || !rst_n) step();
    wait_credits();
  endtask

  // --------------------------------------------------------------------------
  // Test: workload
  // --------------------------------------------------------------------------
  int pool_tag [8] = '{20, 21, 22, 23, 24, 25, 26, 27};
  int pool_set [8] = '{3, 3, 3, 70, 70, 141, 141, 200};

  function automatic void push_mixed(int lines);
    int p       = random_range(0, 7);
    int request = random_range(0, 99);
    if (request < 40)      push_store(pool_tag[p], pool_set[p], random_range(0, lines - 1));
    else if (request < 90) push_read(pool_tag[p], pool_set[p], random_range(0, lines - 1));
    else             push_gap(random_range(1, 3));
  endfunction

  task automatic mixed_traffic(int n, int lines);
    for (int i = 0; i < n; i++) begin
      push_mixed(lines);
      while (spine_queue.size() > 8) step();
    end
  endtask

  task automatic probe(bit store, int tag, int set, int line);
    wait_answered();
    idle(6);
    push_req(store, tag, set, line);
    wait_answered();
  endtask

  task automatic latency_probes(int tag);
    probe(1, tag, 33, 4);
    probe(1, tag, 33, 5);
    probe(1, tag, 33, 5);
    probe(0, tag, 33, 4);
    probe(0, tag, 33, 9);
    probe(0, tag + 1, 33, 4);
    probe(1, tag + 1, 33, 60);
    probe(0, tag + 1, 33, 60);
    probe(1, tag + 2, 34, 0);
    probe(0, 9, 34, 0);
    probe(1, tag + 3, 35, 63);
    probe(0, tag + 3, 35, 63);
  endtask

  // Sends per cycle over a window of a sustained stream, in percent.
  task automatic stream_rate(bit store, output int pct);
    int sent0;
    int sent1;
    drain();
    if (store) begin
      for (int line = 0; line < LINES; line++)
        for (int p = 0; p < 6; p++) push_store(60 + p, 10 + p, line);
    end else begin
      for (int i = 0; i < 600; i++) begin
        int p = random_range(0, 7);
        push_read(pool_tag[p], pool_set[p], random_range(0, 31));
      end
    end
    sent0 = sent_reads + sent_stores;
    while (sent_reads + sent_stores < sent0 + 64) step();
    sent0 = sent_reads + sent_stores;
    idle(RATE_WINDOW);
    sent1 = sent_reads + sent_stores;
    if (spine_queue.size() == 0 || sequence_running || board.model.walk_kind != WALK_NONE)
      fail("rate window was not a sustained stream outside commits");
    pct = (sent1 - sent0) * 100 / RATE_WINDOW;
    drain();
  endtask

  task automatic test_workload();
    int read_pct;
    int store_pct;
    configure(1, 32, BASE_A);
    latency_probes(100);
    mixed_traffic(500, 16);
    stream_rate(0, read_pct);
    stream_rate(1, store_pct);
    commit();
    mixed_traffic(300, 32);
    drain();
    foreach (board.last_store[key])
      push_read(int'(key >> (LINE_W + SET_W)), int'((key >> LINE_W) & (SETS - 1)), int'(key & (LINES - 1)));
    drain();
    latency_probes(110);
    drain();
    run_idle_stretch();
    $display("FIGURE read_rate_pct %0d", read_pct);
    $display("FIGURE store_rate_pct %0d", store_pct);
    $display("FIGURE latency_max %0d", board.latency_max);
    if (read_pct < 100) fail($sformatf("read rate %0d%%, the specification asks for 100%%", read_pct));
    if (store_pct < 50) fail($sformatf("store rate %0d%%, the specification asks for 50%%", store_pct));
    if (board.latency_count < 20)
      fail($sformatf("only %0d requests met no stall, latency not measured", board.latency_count));
    else if (board.latency_max > 7)
      fail($sformatf("latency %0d cycles, the specification allows 7", board.latency_max));
  endtask

  // --------------------------------------------------------------------------
  // Test: hazards
  // --------------------------------------------------------------------------
  task automatic test_hazards();
    int set = 20;
    int tag = 200;
    configure(1, 32, BASE_A);

    // pairs one and two cycles apart on a line, a page and a set
    for (int existing = 0; existing < 2; existing++)
      for (int second = 0; second < 2; second++)
        for (int rel = 0; rel < 3; rel++)
          for (int spacing = 1; spacing <= 2; spacing++) begin
            int other_tag  = rel == 2 ? tag + 1 : tag;
            int other_line = rel == 0 ? 5 : 6;
            if (existing) begin
              push_store(tag, set, 40);
              push_gap(10);
            end
            push_store(tag, set, 5);
            push_gap(spacing - 1);
            push_req(second, other_tag, set, other_line);
            push_read(tag, set, 5);
            push_read(other_tag, set, other_line);
            push_read(tag, set, 6);
            push_gap(10);
            set++;
            tag += 2;
          end
    drain();

    // back to back on one line, one page and one set
    for (int i = 0; i < 4; i++) begin
      push_store(tag, 60, 1);
      push_read(tag, 60, 1);
    end
    fill_page(tag + 1, 60, 0, 8);
    for (int i = 2; i < 6; i++) push_store(tag + i, 60, i);
    for (int i = 0; i < 6; i++) push_read(tag + i, 60, i);
    push_store(tag + 6, 61, 0);
    push_store(tag + 7, 61, 1);
    push_read(tag + 6, 61, 0);
    push_store(tag + 6, 61, 1);
    push_gap(1);
    push_read(tag + 7, 61, 1);
    push_store(tag + 8, 61, 2);
    push_gap(1);
    push_store(tag + 8, 61, 3);
    push_read(tag + 8, 61, 3);
    drain();

    // entry reuse after a commit
    for (int i = 6; i < 8; i++) push_store(tag + i, 60, 7);
    drain();
    commit();
    drain();
    for (int i = 0; i < 3; i++) push_store(tag + 20 + i, 60, i);
    for (int i = 0; i < 8; i++) push_read(tag + i, 60, i);
    push_store(tag, 60, 9);
    push_store(tag + 1, 60, 9);
    push_read(tag + 1, 60, 3);
    drain();
    commit();
    push_store(tag + 30, 60, 0);
    push_read(tag + 20, 60, 0);
    drain();
    commit();
    drain();
    for (int i = 0; i < 8; i++) push_store(tag + 40 + i, 60, i);
    for (int i = 0; i < 8; i++) push_read(tag + 40 + i, 60, i);
    drain();

    // three and four in flight on one page or one set
    for (int existing = 0; existing < 2; existing++)
      for (int pattern = 0; pattern < 6; pattern++)
        for (int spacing = 0; spacing < 2; spacing++) begin
          int other = pattern % 2 == 0 ? tag + 1 : tag;
          if (existing) begin
            push_store(tag, set, 50);
            push_store(other, set, 51);
            push_gap(10);
          end
          push_store(tag, set, 0);
          push_gap(spacing);
          push_store(other, set, 1);
          if (pattern >= 2) push_store(pattern >= 4 ? other : tag, set, 2);
          push_read(tag, set, 0);
          push_read(other, set, 1);
          push_read(tag, set, 2);
          push_read(other, set, 0);
          push_gap(10);
          set++;
          tag += 2;
        end
    drain();

    // dense bursts on one set while walks clear its ways
    for (int burst = 0; burst < 120; burst++) begin
      int count = random_range(4, 10);
      if (burst % 6 == 3) commit();
      for (int i = 0; i < count; i++) begin
        bit store = random_range(0, 2) != 0;
        int page  = random_range(0, 5);
        int line  = random_range(0, 2);
        push_req(store, 500 + page, 90, line);
        if (random_range(0, 4) == 0) push_gap(1);
      end
      push_gap(random_range(0, 6));
      while (spine_queue.size() > 4) step();
    end
    drain();

    // new entry, then added line, in each way, read after zero to three idle cycles
    for (int gap = 0; gap < 4; gap++)
      for (int way = 0; way < WAYS; way++) begin
        int page_set = 150 + WAYS * gap + way;
        int page_tag = 600 + 16 * gap + 2 * way;
        for (int i = 0; i < way; i++) push_store(700 + i, page_set, 0);
        push_gap(6);
        push_store(page_tag, page_set, 1);
        push_gap(gap);
        push_read(page_tag, page_set, 1);
        push_read(page_tag, page_set, 2);
        push_gap(6);
        push_store(page_tag, page_set, 3);
        push_gap(gap);
        push_read(page_tag, page_set, 3);
        push_read(page_tag, page_set, 4);
        push_gap(6);
        while (spine_queue.size() > 8) step();
      end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Test: commit
  // --------------------------------------------------------------------------
  task automatic test_commit();
    longint t0;
    int     bound;
    configure(1, 4, BASE_A);

    // entries to swap and to copy home
    fill_page(30, 200, 0, 10);
    fill_page(31, 200, 2, 3);
    fill_page(32, 5, 0, 4);
    fill_page(33, 5, 10, 5);
    for (int i = 0; i < WAYS; i++) push_store(40 + i, 250, i);
    drain();

    // requests behind the marker
    commit();
    push_read(30, 200, 2);
    push_read(33, 5, 11);
    push_store(31, 200, 20);
    push_read(31, 200, 3);
    push_store(50, 250, 0);
    push_read(50, 250, 0);
    for (int line = 0; line < 16; line++) push_read(30, 200, line);
    for (int line = 8; line < 16; line++) push_read(33, 5, line);
    push_read(32, 5, 1);
    push_store(41, 250, 9);
    drain();
    for (int line = 0; line < 16; line++) push_read(30, 200, line);
    drain();

    // a lone store to a full set while the walker works through lower sets
    for (int i = 0; i < WAYS; i++) push_store(60 + i, 251, i);
    for (int p = 0; p < 4; p++) fill_page(80 + p, 10 + p, 0, 20);
    drain();
    commit();
    push_store(68, 251, 0);
    push_read(68, 251, 0);
    push_read(60, 251, 0);
    drain();
    if (board.model.full_definite == 0) fail("lone store to a full set was not seen waiting on the walker");

    // commits with traffic, one requested during another
    for (int i = 0; i < 400; i++) begin
      int p = random_range(0, 7);
      if (i == 50 || i == 60 || i == 250) commit();
      if (random_range(0, 1)) push_store(pool_tag[p], pool_set[p], random_range(0, 11));
      else              push_read(pool_tag[p], pool_set[p], random_range(0, 11));
      while (spine_queue.size() > 6) step();
    end
    drain();
    if (host_commits < 3) fail($sformatf("%0d host commits ended, at least 3 expected", host_commits));

    // commit under a saturated read stream
    configure(1, 8, BASE_A);
    for (int p = 0; p < 6; p++) fill_page(70 + p, 1 + 50 * p, 0, 3 + 3 * p);
    drain();
    for (int i = 0; i < 40; i++) push_read(70 + i % 6, 1 + 50 * (i % 6), i % 24);
    commit();
    for (int i = 0; i < 3200; i++) push_read(70 + i % 6, 1 + 50 * (i % 6), i % 24);
    t0 = cycle;
    while (sequence_running && cycle - t0 < 4000) step();
    bound = SETS * 4 + 4 * (board.model.walk_commands + board.model.walk_entries) + COMMIT_SLACK;
    $display("commit under a read stream: %0d cycles, bound %0d", sequence_length, bound);
    if (sequence_running) fail("commit under a read stream did not end");
    else if (sequence_length > bound)
      fail($sformatf("commit under a read stream took %0d cycles, bound %0d", sequence_length, bound));
    if (spine_queue.size() == 0) fail("read stream ran dry before the commit ended");
    drain();

    // stores to a committing page sent in each of the cycles before its clear
    configure(1, 32, BASE_A);
    store_at_clear(2);
    store_at_clear(3);
  endtask

  // Committing entries fill the set, and the watched one, in the last way, is
  // cleared last. The page in set 230 keeps the walk going long after that
  // clear, so a store held until the walk ends shows as a late WRITE.
  task automatic store_at_clear(int last_lines);
    int     clear_offset = -1;
    int     set_index    = 130 - 16 * (last_lines - 2);
    longint longest      = 0;

    for (int lead = -1; lead < 8; lead++) begin
      for (int way = 0; way < WAYS - 1; way++) push_store(800 + way, set_index, 0);
      fill_page(807, set_index, 0, last_lines);
      fill_page(900, 230, 0, 20);
      drain();

      watch_page  = {TAG_W'(807), SET_W'(set_index)};
      watch_line  = LINE_W'(last_lines - 1);
      watch_tag   = '0;
      watch_sent  = -1;
      watch_write = -1;
      watch_clear = -1;
      commit();
      if (lead >= 0) begin
        push_gap(clear_offset > lead + 1 ? clear_offset - lead - 1 : 0);
        watch_tag = next_host_tag;
        push_store(807, set_index, 40);
      end
      drain();

      if (watch_clear < 0) begin
        fail($sformatf("no last COPY of page %h line %0d in the walk", watch_page, watch_line));
        return;
      end
      // first walk without the store, to time the clear
      if (lead < 0) clear_offset = int'(watch_clear - marker_cycle);
      else if (watch_write < 0 || watch_sent < 0)
        fail($sformatf("store %0d to committing page %h gave no WRITE", watch_tag, watch_page));
      else begin
        longint wait_cycles = watch_write - (watch_sent > watch_clear ? watch_sent : watch_clear);
        if (wait_cycles > longest) longest = wait_cycles;
        if (wait_cycles > CLEAR_WAIT)
          fail($sformatf("store %0d to page %h sent in cycle %0d: entry cleared in cycle %0d, WRITE only in %0d",
                         watch_tag, watch_page, watch_sent, watch_clear, watch_write));
      end
      // The store leaves a new entry behind, so the next pass takes a lower
      // set, which keeps that entry behind the watched clear in the walk.
      set_index--;
    end
    watch_tag = '0;
    $display("stores at the clear of a %0d-line entry: WRITE at most %0d cycles after the clear, limit %0d",
             last_lines, longest, CLEAR_WAIT);
  endtask

  // --------------------------------------------------------------------------
  // Test: full set
  // --------------------------------------------------------------------------
  task automatic test_fullset();
    longint t0;
    longint idle_walk;
    longint waited_walk;
    configure(1, 32, BASE_A);

    // early commit, marker during the early walk
    for (int i = 0; i < WAYS; i++) begin
      push_store(70 + i, 77, i);
      push_store(70 + i, 77, i + 8);
    end
    push_read(71, 77, 1);
    push_store(80, 77, 0);
    push_store(81, 78, 1);
    push_store(81, 78, 2);
    push_store(82, 79, 3);
    push_read(80, 77, 0);
    push_read(70, 77, 8);
    t0 = cycle;
    while (n_early == 0 && cycle - t0 < 2000) step();
    if (n_early == 0) fail("full set gave no cmt_early");
    push_store(83, 80, 0);
    push_read(81, 78, 1);
    push_store(81, 78, 3);
    drain();
    if (n_early != 1 || sequences != 1)
      fail($sformatf("%0d cmt_early and %0d sequences for one full set", n_early, sequences));

    // set refilled with new-epoch entries during a commit, the walker kept
    // busy in lower sets first
    for (int i = 0; i < WAYS; i++) push_store(90 + i, 90, i);
    for (int p = 0; p < 4; p++) fill_page(140 + p, 20 + p, 0, 24);
    drain();
    commit();
    for (int i = 0; i < WAYS; i++) push_store(100 + i, 90, i);
    push_store(108, 90, 8);
    push_read(108, 90, 8);
    push_read(100, 90, 0);
    push_read(90, 90, 0);
    drain();

    // early walk with a host commit held behind it
    for (int i = 0; i < WAYS; i++) push_store(110 + i, 91, 2 * i);
    drain();
    push_store(120, 91, 1);
    commit();
    push_store(121, 92, 5);
    push_read(112, 91, 4);
    drain();

    // full sets in a row
    for (int state = 0; state < 3; state++)
      for (int i = 0; i <= WAYS; i++) push_store(130 + i + 10 * state, 95 + state, i);
    for (int state = 0; state < 3; state++)
      for (int i = 0; i <= WAYS; i++) push_read(130 + i + 10 * state, 95 + state, i);
    drain();

    // a store waiting on a full set leaves every lookup cycle to the walker
    walk_beside_full_set(0, idle_walk);
    walk_beside_full_set(1, waited_walk);
    $display("walk beside a full set: %0d cycles, %0d with a store waiting on that set", idle_walk, waited_walk);
    if (waited_walk > idle_walk + WAIT_SLACK)
      fail($sformatf("walk took %0d cycles with a store waiting on a full set, %0d without",
                     waited_walk, idle_walk));
  endtask

  // The full set holds entries of the new epoch, which this walk never
  // clears, so the store waits until the walk has ended. Each run starts
  // from reset so that both walks meet the same state.
  task automatic walk_beside_full_set(bit with_store, output longint length);
    longint t0;
    do_reset(3, 0);
    wait_credits();
    configure(1, 32, BASE_A);
    for (int p = 0; p < 4; p++) fill_page(910 + p, 200 + p, 0, 24);
    drain();

    commit();
    for (int way = 0; way < WAYS; way++) push_store(920 + way, 210, way);
    if (with_store) push_store(920 + WAYS, 210, 0);
    t0 = cycle;
    while (sequence_running && cycle - t0 < DRAIN_LIMIT) step();
    length = sequence_length;
    if (sequence_running) fail("walk beside a full set did not end");
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Test: media backpressure
  // --------------------------------------------------------------------------
  task automatic test_backpressure();
    configure(1, 8, BASE_A);
    for (int p = 0; p < 24; p++) fill_page(150 + p, 7 * p, p % 3, 2 + p % 11);
    drain();

    // credits withheld, then trickled, during a walk
    media_hold = 1;
    for (int i = 0; i < 40; i++) push_mixed(16);
    idle(60);
    media_hold = 0;
    commit();
    media_trickle = 6;
    mixed_traffic(120, 16);
    idle(200);
    media_hold = 1;
    idle(150);
    media_hold = 0;
    idle(100);
    media_trickle = 0;
    drain();

    // a media controller with three buffers
    media_buffers = 3;
    media_delay   = 3;
    do_reset(4, 0);
    wait_credits();
    configure(1, 2, BASE_B);
    for (int p = 0; p < 10; p++) fill_page(150 + p, 9 * p, 0, 1 + p % 5);
    mixed_traffic(60, 8);
    commit();
    mixed_traffic(200, 8);
    drain();
    for (int p = 0; p < 10; p++) push_read(150 + p, 9 * p, 1);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Test: core reset
  // --------------------------------------------------------------------------
  task automatic test_reset();
    longint t_rel;
    configure(1, 2, BASE_A);
    for (int i = 0; i < WAYS; i++) fill_page(160 + i, 40, 0, 3);
    fill_page(170, 41, 0, 6);
    drain();

    // reset in mid-traffic, walk running, credits outstanding, valid high
    commit();
    mixed_traffic(30, 16);
    for (int i = 0; i < 20; i++) push_read(160 + i % 8, 40, i % 3);
    idle(20);
    media_hold = 1;
    idle(30);
    do_reset(6, 1);
    t_rel = cycle;
    idle(SETS + 60);
    if (!first_credit_seen) fail("no request credit after reset");
    if (req_credits != REQ_DEPTH) fail($sformatf("%0d request credits after reset, %0d expected", req_credits, REQ_DEPTH));
    if (media_given != media_buffers) fail("media credits not returned after reset");

    // reset again during the SRAM clear
    idle(40);
    do_reset(3, 0);
    idle(100);
    do_reset(2, 1);
    wait_credits();
    idle(20);
    if (req_credits != REQ_DEPTH) fail($sformatf("%0d request credits after reset, %0d expected", req_credits, REQ_DEPTH));

    // cleared ways after reset
    configure(1, 32, BASE_A);
    for (int i = 0; i < WAYS; i++) push_read(160 + i, 40, 0);
    for (int i = 0; i < 4; i++) push_store(180 + i, 40, i);
    push_store(170, 41, 0);
    for (int i = 0; i < 4; i++) push_read(180 + i, 40, i);
    drain();

    // reset while stores wait on a stalled walk, then the same waits after it
    for (int i = 0; i < WAYS; i++) fill_page(200 + i, 47, 0, 10);
    drain();
    media_hold = 1;
    commit();
    push_store(200, 47, 30);
    push_store(210, 47, 0);
    push_read(201, 47, 2);
    idle(40);
    do_reset(3, 0);
    wait_credits();
    configure(1, 32, BASE_A);
    for (int i = 0; i <= WAYS; i++) push_store(220 + i, 47, i);
    push_read(220, 47, 0);
    drain();
    for (int i = 0; i < WAYS; i++) push_store(230 + i, 48, 2 * i);
    drain();
    commit();
    push_store(230, 48, 1);
    push_store(240, 48, 0);
    push_read(230, 48, 1);
    drain();

    // four media credits from the first cycle after reset
    media_buffers = 4;
    media_first   = 0;
    media_delay   = 100000;
    do_reset(3, 0);
    for (int i = 0; i < 6; i++) push_read(190, 44, i);
    t_rel = cycle;
    while (!first_credit_seen && cycle - t_rel < 2 * SETS) step();
    idle(2);
    if (first_send_cycle != first_credit_cycle + 1)
      fail($sformatf("first request sent in cycle %0d, first credit in %0d", first_send_cycle, first_credit_cycle));
    idle(60);
    if (media_taken != 4) fail($sformatf("%0d commands on 4 media credits given from the first cycle after reset",
                                         media_taken));
    media_delay = 1;
    media_rush();
    drain();
    media_first = 16;
  endtask

  // --------------------------------------------------------------------------
  // Test: random traffic
  // --------------------------------------------------------------------------
  int rand_sets [4] = '{7, 8, 250, 131};

  task automatic test_random();
    int thresholds [7] = '{0, 2, 4, 8, 32, 64, 100};
    int off_left   = 0;
    int ops        = 2200;

    media_buffers = random_range(4, 16);
    media_delay   = random_range(0, 4);
    media_jitter  = random_range(0, 5);
    do_reset(3, 0);
    wait_credits();
    configure(1, thresholds[random_range(0, 6)], BASE_A);

    for (int i = 0; i < ops; i++) begin
      int request = random_range(0, 999);
      int set     = rand_sets[random_range(0, 3)];
      int tag     = 16 + random_range(0, 10);
      int line_no = random_range(0, 7);
      if (request < 430)      push_read(tag, set, line_no);
      else if (request < 860) push_store(tag, set, line_no);
      else if (request < 920) push_gap(random_range(1, 3));
      else if (request < 935) commit();
      else if (request < 940 && off_left == 0) begin
        bit [PAGE_W-1:0] base = random_range(0, 2) == 0 ? BASE_WRAP : (random_range(0, 1) ? BASE_A : BASE_B);
        configure(0, thresholds[random_range(0, 6)], base);
        off_left = random_range(50, 200);
      end
      else if (request < 960) begin
        media_hold = 1;
        idle(random_range(5, 40));
        media_hold = 0;
      end
      else if (request < 970) begin
        spine_hold = 1;
        idle(random_range(3, 20));
        spine_hold = 0;
      end
      else if (request < 975) begin
        media_trickle = random_range(0, 1) ? 0 : random_range(2, 6);
        media_delay   = random_range(0, 6);
      end
      if (off_left > 0) begin
        off_left--;
        if (off_left == 0) configure(1, thresholds[random_range(0, 6)], cfg_shadow_base);
      end
      while (spine_queue.size() > random_range(0, 6)) step();
    end
    media_trickle = 0;
    drain();
    $display("random: %0d requests, %0d sequences, %0d early walks", board.requests.size(), sequences, n_early);
  endtask

  // --------------------------------------------------------------------------
  // Test: ENABLE = 0
  // --------------------------------------------------------------------------
  task automatic test_disabled();
    // disabled from reset
    configure(0, 32, BASE_A);
    for (int i = 0; i < 60; i++) begin
      bit store = random_range(0, 1);
      int tag   = 30 + random_range(0, 3);
      int set   = random_range(0, 1) ? 3 : 9;
      int line  = random_range(0, 7);
      push_req(store, tag, set, line);
      while (spine_queue.size() > 6) step();
    end
    drain();
    if (board.model.allocs != 0) fail("entries taken while ENABLE was 0");

    // current entries with ENABLE 0
    configure(1, 32, BASE_A);
    fill_page(40, 9, 0, 4);
    fill_page(41, 9, 0, 2);
    for (int i = 0; i < WAYS - 2; i++) push_store(42 + i, 9, 20);
    drain();
    configure(0, 32, BASE_A);
    push_store(40, 9, 1);
    push_store(40, 9, 10);
    push_store(50, 12, 0);
    push_read(40, 9, 10);
    push_read(40, 9, 1);
    push_read(50, 12, 0);
    push_store(51, 9, 3);
    push_read(51, 9, 3);
    drain();

    // store to a committing page while disabled
    commit();
    push_store(40, 9, 2);
    push_store(41, 9, 30);
    push_read(40, 9, 2);
    push_read(41, 9, 1);
    drain();

    // SHADOW_BASE is kept in each entry
    configure(1, 32, BASE_A);
    fill_page(60, 15, 0, 2);
    drain();
    configure(0, 32, BASE_B);
    configure(1, 32, BASE_B);
    push_store(60, 15, 5);
    push_store(61, 15, 5);
    push_read(60, 15, 5);
    push_read(61, 15, 5);
    drain();
    commit();
    drain();
    for (int line = 0; line < 6; line++) push_read(60, 15, line);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    board = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (seed_state == 0) seed_state = 32'h1;
    $display("slice_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    start_run();
    case (test_name)
      "workload":     test_workload();
      "hazards":      test_hazards();
      "commit":       test_commit();
      "fullset":      test_fullset();
      "backpressure": test_backpressure();
      "reset":        test_reset();
      "random":       test_random();
      "disabled":     test_disabled();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    $display("slice_tb: %0d cycles, %0d requests, %0d sequences, %0d early walks, stat_full %0d of %0d to %0d",
             cycle, board.requests.size(), sequences, n_early, board.n_full,
             board.model.early_walks + board.model.full_definite, board.model.full_candidates);
    finish_run();
  end

endmodule
