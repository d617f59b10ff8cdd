// ============================================================================
// top_tb.sv : self-checking testbench of bonaire_top
// ============================================================================

module top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bonaire_pkg::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int          LANES          = 2;
  localparam int          WATCHDOG       = 40000;
  localparam int          ERROR_PRINTS   = 40;
  localparam int          CLEAR_CYCLES   = 256;
  localparam int          READY_LIMIT    = 400;
  localparam int          CREDIT_DELAY   = 16;
  localparam int          AXI_LIMIT      = 400;
  localparam int          IDLE_CYCLES    = 1200;
  localparam int          DRAIN_CYCLES   = 64;
  localparam int          DRAIN_CREDITS  = 40;
  localparam int          DRAIN_LIMIT    = 3000;
  localparam int          WALK_MINIMUM   = 256;
  localparam int          COMMIT_MARGIN  = 64;
  localparam logic [30:0] BASE_DEFAULT   = 31'h4000_0000;
  localparam logic [30:0] BASE_OTHER     = 31'h5000_0000;

  localparam int MODE_NORMAL = 0;
  localparam int MODE_PAUSED = 1;
  localparam int MODE_FILL   = 2;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic                    clk;
  logic                    csr_clk;
  logic                    rst_n;
  logic                    csr_rst_n;
  logic [LANES-1:0]        req_valid;
  logic [LANES-1:0]        req_ready;
  logic [REQ_W-1:0]        req_data [LANES];
  logic                    commit_req;
  logic                    commit_done;
  logic [SLICES-1:0]       media_valid;
  logic [CMD_W-1:0]        media_cmd [SLICES];
  logic [SLICES-1:0]       media_credit;
  logic [PT_W-1:0]         pt_west_in;
  logic [PT_W-1:0]         pt_west_out;
  logic [PT_W-1:0]         pt_east_in;
  logic [PT_W-1:0]         pt_east_out;
  logic                    s_axil_awvalid;
  logic                    s_axil_awready;
  logic [11:0]             s_axil_awaddr;
  logic                    s_axil_wvalid;
  logic                    s_axil_wready;
  logic [31:0]             s_axil_wdata;
  logic [3:0]              s_axil_wstrb;
  logic                    s_axil_bvalid;
  logic                    s_axil_bready;
  logic [1:0]              s_axil_bresp;
  logic                    s_axil_arvalid;
  logic                    s_axil_arready;
  logic [11:0]             s_axil_araddr;
  logic                    s_axil_rvalid;
  logic                    s_axil_rready;
  logic [31:0]             s_axil_rdata;
  logic [1:0]              s_axil_rresp;
  logic                    scan_en;
  logic [CHAINS+TOP_CHAINS-1:0] scan_in;
  logic [CHAINS+TOP_CHAINS-1:0] scan_out;

  bonaire_top dut (
    .clk            (clk),
    .csr_clk        (csr_clk),
    .rst_n          (rst_n),
    .csr_rst_n      (csr_rst_n),
    .req0_valid     (req_valid[0]),
    .req0_ready     (req_ready[0]),
    .req0_data      (req_data[0]),
    .req1_valid     (req_valid[1]),
    .req1_ready     (req_ready[1]),
    .req1_data      (req_data[1]),
    .commit_req     (commit_req),
    .commit_done    (commit_done),
    .media0_valid   (media_valid[0]),
    .media0_cmd     (media_cmd[0]),
    .media0_credit  (media_credit[0]),
    .media1_valid   (media_valid[1]),
    .media1_cmd     (media_cmd[1]),
    .media1_credit  (media_credit[1]),
    .media2_valid   (media_valid[2]),
    .media2_cmd     (media_cmd[2]),
    .media2_credit  (media_credit[2]),
    .media3_valid   (media_valid[3]),
    .media3_cmd     (media_cmd[3]),
    .media3_credit  (media_credit[3]),
    .media4_valid   (media_valid[4]),
    .media4_cmd     (media_cmd[4]),
    .media4_credit  (media_credit[4]),
    .media5_valid   (media_valid[5]),
    .media5_cmd     (media_cmd[5]),
    .media5_credit  (media_credit[5]),
    .media6_valid   (media_valid[6]),
    .media6_cmd     (media_cmd[6]),
    .media6_credit  (media_credit[6]),
    .media7_valid   (media_valid[7]),
    .media7_cmd     (media_cmd[7]),
    .media7_credit  (media_credit[7]),
    .pt_west_in     (pt_west_in),
    .pt_west_out    (pt_west_out),
    .pt_east_in     (pt_east_in),
    .pt_east_out    (pt_east_out),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [REQ_W-1:0] word;
    int               seq;
    int               cycle;
    logic [31:0]      expect_value;
  } request_t;

  typedef struct packed {
    int          seq;
    logic [39:0] key;
    logic [31:0] tag;
  } store_t;

  typedef struct packed {
    int seq;
    int cycle;
  } commit_t;

  typedef struct packed {
    int                  seq;
    int                  commit_cycle;
    int                  done_cycle;
    logic [7:0][31:0]    credit_base;
  } drain_t;

  typedef struct packed {
    logic [30:0] shadow;
    logic [3:0]  way;
    logic [63:0] lines;
    logic        walking;
    int          created_seq;
  } shadow_entry_t;

  // Run control
  real          period_ns;
  real          half_ns;
  string        test_name;
  int           seed;
  int           cycle;
  int           error_count;
  bit [63:0]    prng_stimulus;
  bit [63:0]    prng_media;

  // Reset tracking
  bit           in_reset;
  bit           checks_on;
  int           reset_low_cycles;
  int           release_cycle;
  bit           ready_rose;
  bit           ready_late_reported;
  bit           lane_ready_seen [LANES];
  int           lane_ready_cycle [LANES];
  int           reset_count;

  // Host lanes
  logic [REQ_W-1:0] lane_queue [LANES][$];
  int           stall_count [LANES];
  int           slice_accepts [SLICES];
  int           req_seq;
  int           request_total;
  logic [31:0]  next_tag;
  int           accept_cycle_of [logic [31:0]];
  int           command_cycle_of [logic [31:0]];

  // Commit requests
  int           commit_push;
  commit_t      commit_pending [$];
  drain_t       drain_pending [$];
  int           commits_checked;
  int           commit_done_total;
  int           commit_accepted_total;
  int           last_done_cycle;
  bit           short_walk_noted;

  // Scoreboard
  request_t     expect_queue [SLICES][$];
  logic [31:0]  host_mem [logic [39:0]];
  store_t       store_log [$];
  logic [39:0]  tag_key [logic [31:0]];
  int           tag_seq [logic [31:0]];
  int           command_total;

  // Media model
  logic [31:0]  frame_mem [logic [39:0]];
  logic [30:0]  page_map [logic [33:0]];
  int           buffer_size [SLICES];
  int           held [SLICES];
  int           slice_credits [SLICES];
  int           credit_owed [SLICES];
  int           credit_from [SLICES];
  int           consume_mode [SLICES];
  int           consume_percent [SLICES];
  int           credit_percent [SLICES];
  int           release_budget [SLICES];
  int           credit_cycles [SLICES];
  int           fill_deadline [SLICES];

  // Steering model
  shadow_entry_t entries [logic [33:0]];
  logic [30:0]  way_owner [logic [14:0]];
  bit           set_dirty [logic [10:0]];
  logic [CMD_W-1:0] walk_commands [SLICES][$];
  logic [33:0]  walk_entry [SLICES];
  bit           walk_active [SLICES];
  int           bench_shadow_reads [SLICES];
  int           bench_allocations [SLICES];

  // Configuration as written
  bit           cfg_enable;
  logic [6:0]   cfg_threshold;
  logic [30:0]  cfg_shadow_base;

  // Pass-through
  bit           pt_random;
  logic [PT_W-1:0] pt_west_history [8];
  logic [PT_W-1:0] pt_east_history [8];
  int           pt_count;
  int           pt_checked;

  // Idle stretch, inputs held from its start
  bit              idle_stretch = 1'b0;
  int              idle_cycles  = 0;
  localparam int   HELD_W       = 2 * REQ_W + 2 * PT_W + 62 + CHAINS + TOP_CHAINS;
  logic [HELD_W-1:0] idle_inputs;

  // Host words with the marker bit set, in percent
  int           marker_percent;

  // AXI4-Lite master and protocol monitor
  int           axi_accept_cycle;
  int           axi_hold;
  int           axi_reads_open;
  int           axi_addresses_open;
  int           axi_data_open;
  bit           axi_read_stalled;
  bit           axi_write_stalled;
  logic [31:0]  axi_held_rdata;
  logic [1:0]   axi_held_rresp;
  logic [1:0]   axi_held_bresp;

  // --------------------------------------------------------------------------
  // Utilities
  // --------------------------------------------------------------------------
  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_PRINTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic logic [31:0] random_stimulus();
    prng_stimulus ^= prng_stimulus << 13;
    prng_stimulus ^= prng_stimulus >> 7;
    prng_stimulus ^= prng_stimulus << 17;
    return prng_stimulus[31:0];
  endfunction

  function automatic logic [31:0] random_media();
    prng_media ^= prng_media << 13;
    prng_media ^= prng_media >> 7;
    prng_media ^= prng_media << 17;
    return prng_media[31:0];
  endfunction

  function automatic int below(int limit);
    return int'(random_stimulus() % limit);
  endfunction

  function automatic logic [30:0] page_of(int tag_part, int set_index);
    logic [22:0] tag_bits;
    logic [7:0]  set_bits;
    tag_bits = 23'(tag_part);
    set_bits = 8'(set_index);
    return {tag_bits, set_bits};
  endfunction

  function automatic logic [39:0] line_key(int slice, logic [30:0] page, logic [5:0] line);
    logic [2:0] slice_bits;
    slice_bits = 3'(slice);
    return {slice_bits, page, line};
  endfunction

  function automatic logic [33:0] page_key(int slice, logic [30:0] page);
    logic [2:0] slice_bits;
    slice_bits = 3'(slice);
    return {slice_bits, page};
  endfunction

  function automatic logic [14:0] way_key(int slice, logic [7:0] set_index, int way);
    logic [2:0] slice_bits;
    logic [3:0] way_bits;
    slice_bits = 3'(slice);
    way_bits = 4'(way);
    return {slice_bits, set_index, way_bits};
  endfunction

  function automatic logic [CMD_W-1:0] command_word(logic [3:0] kind, logic [5:0] line,
                                                    logic [30:0] page, logic [31:0] second);
    return {kind, line, page, 7'd0, second};
  endfunction

  function automatic int popcount(logic [63:0] lines);
    int total;
    total = 0;
    for (int index = 0; index < LINES; index++) begin
      total += int'(lines[index]);
    end
    return total;
  endfunction

  function automatic void print_config();
    $display("TRACE CFG %0d %0d %08h", cfg_enable, cfg_threshold, cfg_shadow_base);
  endfunction

  // --------------------------------------------------------------------------
  // Media model
  // --------------------------------------------------------------------------
  // Unwritten lines hold a value that no tag can take and that names the frame
  function automatic logic [31:0] initial_value(int slice, logic [30:0] frame, logic [5:0] line);
    logic [2:0] slice_bits;
    slice_bits = 3'(slice);
    return {1'b1, slice_bits, frame[21:0], line};
  endfunction

  function automatic logic [30:0] frame_of(int slice, logic [30:0] page);
    logic [33:0] key;
    key = page_key(slice, page);
    if (page_map.exists(key)) begin
      return page_map[key];
    end
    return page;
  endfunction

  function automatic logic [31:0] line_value(int slice, logic [30:0] page, logic [5:0] line);
    logic [30:0] frame;
    logic [39:0] key;
    frame = frame_of(slice, page);
    key = line_key(slice, frame, line);
    if (frame_mem.exists(key)) begin
      return frame_mem[key];
    end
    return initial_value(slice, frame, line);
  endfunction

  function automatic void write_line(int slice, logic [30:0] page, logic [5:0] line, logic [31:0] value);
    frame_mem[line_key(slice, frame_of(slice, page), line)] = value;
  endfunction

  function automatic void execute_walk(int slice, logic [CMD_W-1:0] cmd);
    logic [5:0]  line;
    logic [30:0] page;
    logic [30:0] other;
    logic [30:0] first_frame;
    logic [30:0] second_frame;
    line = cmd[MC_LINE_LO +: LINE_W];
    page = cmd[MC_PAGE_LO +: PAGE_W];
    other = cmd[MC_SECOND_LO +: PAGE_W];
    if (cmd[MC_KIND_LO +: 4] == CMD_COPY) begin
      write_line(slice, other, line, line_value(slice, page, line));
    end else begin
      first_frame = frame_of(slice, page);
      second_frame = frame_of(slice, other);
      page_map[page_key(slice, page)] = second_frame;
      page_map[page_key(slice, other)] = first_frame;
    end
  endfunction

  function automatic int host_value(int slice, logic [30:0] page, logic [5:0] line);
    logic [39:0] key;
    key = line_key(slice, page, line);
    if (host_mem.exists(key)) begin
      return int'(host_mem[key]);
    end
    return int'(initial_value(slice, page, line));
  endfunction

  // --------------------------------------------------------------------------
  // Core reset of the bench model
  // --------------------------------------------------------------------------
  function automatic void model_reset();
    reset_count++;
    $display("TRACE RESET %0d", cycle);
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_queue[slice].delete();
      walk_commands[slice].delete();
      walk_active[slice] = 0;
      held[slice] = 0;
      slice_credits[slice] = 0;
      credit_owed[slice] = buffer_size[slice];
      credit_from[slice] = 32'h7fff_ffff;
      bench_shadow_reads[slice] = 0;
      bench_allocations[slice] = 0;
    end
    host_mem.delete();
    store_log.delete();
    tag_key.delete();
    tag_seq.delete();
    frame_mem.delete();
    page_map.delete();
    entries.delete();
    way_owner.delete();
    set_dirty.delete();
    commit_pending.delete();
    drain_pending.delete();
    cfg_enable = 1'b0;
    cfg_threshold = THRESHOLD_RESET;
    cfg_shadow_base = '0;
    print_config();
  endfunction

  // --------------------------------------------------------------------------
  // Request acceptance
  // --------------------------------------------------------------------------
  // The spine clears the marker bit of a host word, so the slice sees a plain request
  function automatic void accept_request(logic [REQ_W-1:0] presented);
    request_t    record;
    store_t      entry;
    int          slice;
    logic [30:0] page;
    logic [5:0]  line;
    logic [31:0] tag;
    logic [39:0] key;
    logic [REQ_W-1:0] word;
    word = presented;
    word[RQ_MARKER] = 1'b0;
    slice = int'(word[RQ_SLICE_LO +: 3]);
    page = word[RQ_SET_LO +: PAGE_W];
    line = word[RQ_LINE_LO +: LINE_W];
    tag = word[RQ_HTAG_LO +: HTAG_W];
    key = line_key(slice, page, line);
    $display("TRACE REQ %0d %0d %h", cycle, slice, word);
    record.word = word;
    record.seq = req_seq;
    record.cycle = cycle;
    record.expect_value = '0;
    if (word[RQ_STORE]) begin
      host_mem[key] = tag;
      tag_key[tag] = key;
      tag_seq[tag] = req_seq;
      entry.seq = req_seq;
      entry.key = key;
      entry.tag = tag;
      store_log.push_back(entry);
    end else begin
      record.expect_value = 32'(host_value(slice, page, line));
    end
    expect_queue[slice].push_back(record);
    accept_cycle_of[tag] = cycle;
    slice_accepts[slice]++;
    request_total++;
    req_seq++;
  endfunction

  function automatic void accept_commit();
    commit_t record;
    $display("TRACE COMMIT %0d", cycle);
    record.seq = req_seq;
    record.cycle = cycle;
    commit_pending.push_back(record);
    commit_accepted_total++;
  endfunction

  function automatic void take_commit_done();
    commit_t record;
    drain_t  check;
    $display("TRACE DONE %0d", cycle);
    commit_done_total++;
    last_done_cycle = cycle;
    if (commit_pending.size() == 0) begin
      fail("commit_done without an outstanding commit_req");
      return;
    end
    record = commit_pending.pop_front();
    if (cycle - record.cycle < WALK_MINIMUM && !short_walk_noted) begin
      short_walk_noted = 1'b1;
      $display("NOTE commit_done %0d cycles after its commit_req at cycle %0d, before a walk of all %0d sets",
               cycle - record.cycle, record.cycle, SETS);
    end
    check.seq = record.seq;
    check.commit_cycle = record.cycle;
    check.done_cycle = cycle;
    for (int slice = 0; slice < SLICES; slice++) begin
      check.credit_base[slice] = 32'(credit_cycles[slice]);
    end
    drain_pending.push_back(check);
  endfunction

  // Associative arrays are read only behind exists(), which keeps reads from adding keys
  function automatic bit later_store(logic [31:0] value, logic [39:0] key, int seq);
    if (!tag_key.exists(value)) begin
      return 0;
    end
    return tag_key[value] == key && tag_seq[value] >= seq;
  endfunction

  function automatic bit entry_has_line(logic [33:0] key, logic [5:0] line);
    if (!entries.exists(key)) begin
      return 0;
    end
    return entries[key].lines[line];
  endfunction

  function automatic bit entry_with_shadow(logic [33:0] key, logic [30:0] shadow);
    if (!entries.exists(key)) begin
      return 0;
    end
    return entries[key].shadow == shadow;
  endfunction

  // Every line stored before the commit is home, unless a later store replaced it
  function automatic void commit_home_check(drain_t check);
    logic [31:0] snapshot [logic [39:0]];
    logic [31:0] value;
    int          slice;
    int          lines_checked;
    foreach (store_log[index]) begin
      if (store_log[index].seq < check.seq) begin
        snapshot[store_log[index].key] = store_log[index].tag;
      end
    end
    lines_checked = 0;
    foreach (snapshot[key]) begin
      slice = int'(key[39:37]);
      value = line_value(slice, key[36:6], key[5:0]);
      lines_checked++;
      if (value != snapshot[key] && !later_store(value, key, check.seq)) begin
        fail($sformatf("commit at cycle %0d: slice %0d page %h line %0d holds %h at home, expected %h",
                       check.commit_cycle, slice, key[36:6], key[5:0], value, snapshot[key]));
      end
    end
    foreach (entries[key]) begin
      if (entries[key].created_seq < check.seq) begin
        fail($sformatf("commit at cycle %0d: entry of slice %0d page %h (shadow %h) was not walked",
                       check.commit_cycle, int'(key[33:31]), key[30:0], entries[key].shadow));
      end
    end
    $display("INFO commit at cycle %0d done at %0d: %0d lines found home", check.commit_cycle,
             check.done_cycle, lines_checked);
    commits_checked++;
  endfunction

  function automatic bit drain_ready(drain_t check);
    if (cycle - check.done_cycle >= DRAIN_LIMIT) begin
      return 1;
    end
    if (cycle - check.done_cycle < DRAIN_CYCLES) begin
      return 0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (credit_cycles[slice] - int'(check.credit_base[slice]) < DRAIN_CREDITS) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Steering checks
  // --------------------------------------------------------------------------
  function automatic void check_read(int slice, request_t record, logic [30:0] page);
    logic [30:0]   home;
    logic [5:0]    line;
    logic [33:0]   key;
    shadow_entry_t entry;
    home = record.word[RQ_SET_LO +: PAGE_W];
    line = record.word[RQ_LINE_LO +: LINE_W];
    key = page_key(slice, home);
    if (entry_has_line(key, line)) begin
      entry = entries[key];
      if (page == entry.shadow) begin
        bench_shadow_reads[slice]++;
      end else if (!(page == home && entry.walking)) begin
        fail($sformatf("slice %0d READ tag %h of page %h line %0d went to page %h, expected shadow %h",
                       slice, record.word[RQ_HTAG_LO +: HTAG_W], home, line, page, entry.shadow));
      end
    end else if (page != home) begin
      fail($sformatf("slice %0d READ tag %h of page %h line %0d went to page %h, expected home",
                     slice, record.word[RQ_HTAG_LO +: HTAG_W], home, line, page));
    end
  endfunction

  function automatic void check_write(int slice, request_t record, logic [30:0] page);
    logic [30:0]   home;
    logic [5:0]    line;
    logic [7:0]    set_index;
    logic [33:0]   key;
    logic [30:0]   offset;
    int            way;
    int            lowest;
    shadow_entry_t entry;
    home = record.word[RQ_SET_LO +: PAGE_W];
    line = record.word[RQ_LINE_LO +: LINE_W];
    set_index = home[7:0];
    key = page_key(slice, home);
    if (entries.exists(key)) begin
      entry = entries[key];
      if (entry.walking) begin
        fail($sformatf("slice %0d WRITE tag %h to page %h sent while its entry is being walked",
                       slice, record.word[RQ_HTAG_LO +: HTAG_W], home));
      end
      if (cfg_enable || entry.lines[line]) begin
        if (page != entry.shadow) begin
          fail($sformatf("slice %0d WRITE tag %h of page %h line %0d went to page %h, expected shadow %h",
                         slice, record.word[RQ_HTAG_LO +: HTAG_W], home, line, page, entry.shadow));
        end
        entry.lines[line] = 1'b1;
        entries[key] = entry;
      end else if (page != home) begin
        fail($sformatf("slice %0d WRITE tag %h of page %h line %0d went to page %h, expected home",
                       slice, record.word[RQ_HTAG_LO +: HTAG_W], home, line, page));
      end
      return;
    end
    if (!cfg_enable) begin
      if (page != home) begin
        fail($sformatf("slice %0d WRITE tag %h of page %h went to page %h with ENABLE 0, expected home",
                       slice, record.word[RQ_HTAG_LO +: HTAG_W], home, page));
      end
      return;
    end

    // New entry
    offset = page - cfg_shadow_base;
    way = int'(offset[30:8]);
    lowest = -1;
    for (int index = WAYS - 1; index >= 0; index--) begin
      if (!way_owner.exists(way_key(slice, set_index, index))) begin
        lowest = index;
      end
    end
    if (offset[7:0] != set_index || way >= WAYS) begin
      fail($sformatf("slice %0d WRITE tag %h of page %h went to page %h, not a shadow slot of set %0d",
                     slice, record.word[RQ_HTAG_LO +: HTAG_W], home, page, set_index));
      return;
    end
    if (way_owner.exists(way_key(slice, set_index, way))) begin
      fail($sformatf("slice %0d WRITE tag %h of page %h took way %0d of set %0d, which holds page %h",
                     slice, record.word[RQ_HTAG_LO +: HTAG_W], home, way, set_index,
                     way_owner[way_key(slice, set_index, way)]));
    end else if (!set_dirty.exists({slice[2:0], set_index}) && way != lowest) begin
      fail($sformatf("slice %0d WRITE tag %h of page %h took way %0d of set %0d, lowest free is %0d",
                     slice, record.word[RQ_HTAG_LO +: HTAG_W], home, way, set_index, lowest));
    end
    entry.shadow = page;
    entry.way = 4'(way);
    entry.lines = '0;
    entry.lines[line] = 1'b1;
    entry.walking = 1'b0;
    entry.created_seq = record.seq;
    entries[key] = entry;
    way_owner[way_key(slice, set_index, way)] = home;
    bench_allocations[slice]++;
  endfunction

  // Commands that the walk of one entry sends, in order
  function automatic void plan_walk(int slice, logic [33:0] key);
    shadow_entry_t entry;
    logic [30:0]   home;
    int            count;
    entry = entries[key];
    home = key[30:0];
    count = popcount(entry.lines);
    walk_commands[slice].delete();
    if (count <= int'(cfg_threshold)) begin
      for (int line = 0; line < LINES; line++) begin
        if (entry.lines[line]) begin
          walk_commands[slice].push_back(command_word(CMD_COPY, 6'(line), entry.shadow, {1'b0, home}));
        end
      end
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (!entry.lines[line]) begin
          walk_commands[slice].push_back(command_word(CMD_COPY, 6'(line), home, {1'b0, entry.shadow}));
        end
      end
      walk_commands[slice].push_back(command_word(CMD_SWAP, 6'd0, home, {1'b0, entry.shadow}));
    end
    entry.walking = 1'b1;
    entries[key] = entry;
    walk_entry[slice] = key;
    walk_active[slice] = 1'b1;
  endfunction

  function automatic void check_walk(int slice, logic [CMD_W-1:0] cmd);
    logic [3:0]    kind;
    logic [30:0]   page;
    logic [30:0]   other;
    logic [33:0]   key;
    logic [CMD_W-1:0] expected;
    shadow_entry_t entry;
    kind = cmd[MC_KIND_LO +: 4];
    page = cmd[MC_PAGE_LO +: PAGE_W];
    other = cmd[MC_SECOND_LO +: PAGE_W];
    if (cmd[31] !== 1'b0) begin
      fail($sformatf("slice %0d walk command %h has bit 31 set", slice, cmd));
    end
    if (kind == CMD_SWAP && cmd[MC_LINE_LO +: LINE_W] != 0) begin
      fail($sformatf("slice %0d SWAP %h has a nonzero line", slice, cmd));
    end
    if (!walk_active[slice]) begin
      key = '1;
      if (kind == CMD_COPY && entry_with_shadow(page_key(slice, other), page)) begin
        key = page_key(slice, other);
      end else if (entry_with_shadow(page_key(slice, page), other)) begin
        key = page_key(slice, page);
      end
      if (key == '1) begin
        fail($sformatf("slice %0d walk command %h matches no live entry", slice, cmd));
        return;
      end
      plan_walk(slice, key);
    end
    expected = walk_commands[slice].pop_front();
    if (cmd != expected) begin
      fail($sformatf("slice %0d walk command %h, expected %h", slice, cmd, expected));
    end
    if (walk_commands[slice].size() == 0) begin
      key = walk_entry[slice];
      entry = entries[key];
      way_owner.delete(way_key(slice, key[7:0], int'(entry.way)));
      set_dirty[{key[33:31], key[7:0]}] = 1'b1;
      entries.delete(key);
      walk_active[slice] = 1'b0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Media command intake
  // --------------------------------------------------------------------------
  function automatic void request_command(int slice, logic [CMD_W-1:0] cmd);
    logic [3:0]  kind;
    logic [5:0]  line;
    logic [30:0] page;
    logic [31:0] tag;
    logic [31:0] value;
    int          found;
    request_t    record;
    kind = cmd[MC_KIND_LO +: 4];
    line = cmd[MC_LINE_LO +: LINE_W];
    page = cmd[MC_PAGE_LO +: PAGE_W];
    tag = cmd[MC_SECOND_LO +: 32];
    found = -1;
    for (int index = 0; index < expect_queue[slice].size(); index++) begin
      if (found < 0 && expect_queue[slice][index].word[RQ_HTAG_LO +: HTAG_W] == tag) begin
        found = index;
      end
    end
    if (found < 0) begin
      fail($sformatf("slice %0d command %h answers no outstanding request", slice, cmd));
      if (kind == CMD_WRITE) begin
        write_line(slice, page, line, tag);
      end
      return;
    end
    if (found > 0) begin
      fail($sformatf("slice %0d command for tag %h came before the older request tag %h",
                     slice, tag, expect_queue[slice][0].word[RQ_HTAG_LO +: HTAG_W]));
    end
    record = expect_queue[slice][found];
    expect_queue[slice].delete(found);
    command_cycle_of[tag] = cycle;
    if ((kind == CMD_WRITE) != record.word[RQ_STORE]) begin
      fail($sformatf("slice %0d command %h has the wrong kind for request %h", slice, cmd, record.word));
    end
    if (line != record.word[RQ_LINE_LO +: LINE_W]) begin
      fail($sformatf("slice %0d command %h has the wrong line for request %h", slice, cmd, record.word));
    end
    if (kind == CMD_WRITE) begin
      check_write(slice, record, page);
      write_line(slice, page, line, tag);
    end else begin
      check_read(slice, record, page);
      value = line_value(slice, page, line);
      if (value != record.expect_value) begin
        fail($sformatf("slice %0d READ tag %h page %h line %0d returned %h, expected %h",
                       slice, tag, page, line, value, record.expect_value));
      end
    end
  endfunction

  function automatic void media_command(int slice, logic [CMD_W-1:0] cmd);
    logic [3:0] kind;
    $display("TRACE CMD %0d %0d %h", cycle, slice, cmd);
    command_total++;
    if ($isunknown(cmd)) begin
      fail($sformatf("slice %0d command word %h is unknown", slice, cmd));
      return;
    end
    if (slice_credits[slice] <= 0) begin
      fail($sformatf("slice %0d sent a command without a media credit", slice));
    end else begin
      slice_credits[slice]--;
    end
    held[slice]++;
    if (cmd[38:32] != 0) begin
      fail($sformatf("slice %0d command %h has nonzero bits 38:32", slice, cmd));
    end
    kind = cmd[MC_KIND_LO +: 4];
    if (kind == CMD_READ || kind == CMD_WRITE) begin
      request_command(slice, cmd);
    end else if (kind == CMD_COPY || kind == CMD_SWAP) begin
      check_walk(slice, cmd);
      execute_walk(slice, cmd);
    end else begin
      fail($sformatf("slice %0d command %h has an unknown kind", slice, cmd));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Cycle monitor and drivers
  // --------------------------------------------------------------------------
  function automatic logic [PT_W-1:0] random_bus();
    logic [PT_W-1:0] word;
    for (int index = 0; index < PT_W / 32; index++) begin
      word[index*32 +: 32] = random_media();
    end
    return word;
  endfunction

  task automatic monitor_step();
    logic [PT_W-1:0] west_expect;
    logic [PT_W-1:0] east_expect;
    cycle++;
    if (csr_clk === 1'b1) begin
      axi_monitor();
    end

    // Pass-through, also in reset
    if (pt_count >= 5) begin
      west_expect = pt_west_history[(pt_count - 5) % 8];
      east_expect = pt_east_history[(pt_count - 5) % 8];
      if (pt_west_out !== west_expect || pt_east_out !== east_expect) begin
        fail("pass-through output differs from the input of five cycles before");
      end
      pt_checked++;
    end
    pt_west_history[pt_count % 8] = pt_west_in;
    pt_east_history[pt_count % 8] = pt_east_in;
    pt_count++;

    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_low_cycles = 0;
        ready_rose = 1'b0;
        ready_late_reported = 1'b0;
        lane_ready_seen[0] = 1'b0;
        lane_ready_seen[1] = 1'b0;
        model_reset();
      end
      reset_low_cycles++;
      if (reset_low_cycles >= 10) begin
        checks_on = 1'b1;
      end
      if (checks_on && req_ready !== 2'b00) begin
        fail($sformatf("request ready %b while rst_n is asserted", req_ready));
      end
      stall_count[0] = 0;
      stall_count[1] = 0;
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        release_cycle = cycle;
        for (int slice = 0; slice < SLICES; slice++) begin
          credit_from[slice] = cycle + CREDIT_DELAY;
        end
      end

      // Known outputs
      if (checks_on) begin
        if ($isunknown(req_ready) || $isunknown(commit_done) || $isunknown(media_valid)) begin
          fail($sformatf("unknown output: ready %b commit_done %b media_valid %b", req_ready,
                         commit_done, media_valid));
        end
      end

      // Ready after reset
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lane_ready_seen[lane] && req_ready[lane] === 1'b1) begin
          lane_ready_seen[lane] = 1'b1;
          lane_ready_cycle[lane] = cycle;
        end
      end
      if (!ready_rose && req_ready != 2'b00) begin
        ready_rose = 1'b1;
        if (cycle - release_cycle < CLEAR_CYCLES) begin
          fail($sformatf("request ready %0d cycles after rst_n rose, before the SRAM clear",
                         cycle - release_cycle));
        end
        for (int slice = 0; slice < SLICES; slice++) begin
          fill_deadline[slice] = cycle + 150;
        end
      end
      if (!ready_rose && !ready_late_reported && cycle - release_cycle > READY_LIMIT) begin
        ready_late_reported = 1'b1;
        fail($sformatf("request ready still low %0d cycles after rst_n rose", READY_LIMIT));
      end

      // Request transfers, lane 0 first
      for (int lane = 0; lane < LANES; lane++) begin
        if (req_valid[lane] && req_ready[lane] === 1'b1) begin
          accept_request(req_data[lane]);
          if (lane_queue[lane].size() > 0) begin
            void'(lane_queue[lane].pop_front());
          end
          stall_count[lane] = 0;
        end else if (req_valid[lane]) begin
          stall_count[lane]++;
        end else begin
          stall_count[lane] = 0;
        end
      end

      // Commit request after the words of its cycle
      if (commit_req) begin
        accept_commit();
      end

      // Media commands, then the credits of this edge
      for (int slice = 0; slice < SLICES; slice++) begin
        if (media_valid[slice] === 1'b1) begin
          media_command(slice, media_cmd[slice]);
        end
        if (media_credit[slice]) begin
          slice_credits[slice]++;
          if (slice_credits[slice] > buffer_size[slice]) begin
            fail($sformatf("bench returned more credits than slice %0d buffers", slice));
          end
        end
        if (slice_credits[slice] > 0) begin
          credit_cycles[slice]++;
        end
      end

      if (commit_done === 1'b1) begin
        take_commit_done();
      end

      if (drain_pending.size() > 0) begin
        if (drain_ready(drain_pending[0])) begin
          commit_home_check(drain_pending.pop_front());
        end
      end
    end

    drive_step();
  endtask

  task automatic drive_step();
    bit active;
    active = (rst_n === 1'b1);

    // Host lanes
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_queue[lane].size() > 0) begin
        req_valid[lane] <= 1'b1;
        req_data[lane] <= lane_queue[lane][0];
      end else begin
        req_valid[lane] <= 1'b0;
      end
    end

    if (commit_push > 0) begin
      commit_req <= 1'b1;
      commit_push--;
    end else begin
      commit_req <= 1'b0;
    end

    // Media controllers
    for (int slice = 0; slice < SLICES; slice++) begin
      if (active) begin
        case (consume_mode[slice])
          MODE_NORMAL: begin
            if (held[slice] > 0 && int'(random_media() % 100) < consume_percent[slice]) begin
              held[slice]--;
              credit_owed[slice]++;
            end
          end
          MODE_PAUSED: begin
            if (held[slice] > 0 && release_budget[slice] > 0) begin
              held[slice]--;
              credit_owed[slice]++;
              release_budget[slice]--;
            end
          end
          default: begin
            if (held[slice] >= buffer_size[slice]) begin
              consume_mode[slice] = MODE_NORMAL;
            end else if (ready_rose && cycle > fill_deadline[slice]) begin
              fail($sformatf("slice %0d used %0d of the %0d media credits returned after reset",
                             slice, held[slice], buffer_size[slice]));
              consume_mode[slice] = MODE_NORMAL;
            end
          end
        endcase
      end
      if (active && credit_owed[slice] > 0 && cycle + 1 >= credit_from[slice]
          && int'(random_media() % 100) < credit_percent[slice]) begin
        media_credit[slice] <= 1'b1;
        credit_owed[slice]--;
      end else begin
        media_credit[slice] <= 1'b0;
      end
    end

    // Pass-through words
    if (pt_random) begin
      pt_west_in <= random_bus();
      pt_east_in <= random_bus();
    end
  endtask

  always @(posedge clk) begin
    monitor_step();
  end

  // SRAM enables of every slice, judged at the falling edge from the state that
  // the rising edge left. The top is idle after 32 calm cycles. The reset
  // reaches the way units of row 3 five edges after rst_n falls at the port,
  // so after ten low cycles every SRAM must take each edge.
  int sram_calm_cycles = 0;
  int sram_reset_age   = 0;
  int sram_reset_low   = 0;

  always @(negedge clk) begin
    bit calm;
    calm = rst_n === 1'b1 && ready_rose && outstanding() == 0 && commit_pending.size() == 0
           && commit_push == 0 && !commit_req && req_valid == '0 && media_valid == '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      calm &= !walk_active[slice] && slice_credits[slice] == buffer_size[slice];
    end
    sram_calm_cycles = calm ? sram_calm_cycles + 1 : 0;
    sram_reset_age = (rst_n === 1'b1) ? sram_reset_age + 1 : 0;
    sram_reset_low = (rst_n === 1'b1) ? 0 : sram_reset_low + 1;
    sram_enable_pkg::close_cycle(checks_on, sram_calm_cycles >= 32, sram_reset_age < 16, sram_reset_low >= 10);
    while (sram_enable_pkg::messages.size() != 0) begin
      fail(sram_enable_pkg::messages.pop_front());
    end
  end

  // Printed only on a failure, since BENCH PASS must stay the last line
  final begin
    if (sram_enable_pkg::finish(SLICES * WAYS, 0) != 0) begin
      $display("BENCH FAIL: SRAM enable check");
      $error("SRAM enable check failed");
    end
  end

  // Idle stretch, judged at each rising edge of clk from the values that it samples
  function automatic logic [HELD_W-1:0] held_inputs();
    return {req_data[0], req_data[1], s_axil_awaddr, s_axil_wdata, s_axil_wstrb, s_axil_araddr, s_axil_bready,
            s_axil_rready, pt_west_in, pt_east_in, scan_in};
  endfunction

  function automatic void idle_check();
    idle_cycles++;
    if (req_valid !== '0 || commit_req !== 1'b0 || s_axil_awvalid !== 1'b0 || s_axil_wvalid !== 1'b0
        || s_axil_arvalid !== 1'b0) begin
      fail($sformatf("bench sent in the idle stretch: req_valid %b commit_req %b aw %b w %b ar %b", req_valid,
                     commit_req, s_axil_awvalid, s_axil_wvalid, s_axil_arvalid));
    end
    if (rst_n !== 1'b1 || csr_rst_n !== 1'b1 || media_credit !== '0 || scan_en !== 1'b0
        || held_inputs() !== idle_inputs) begin
      fail("an input changed in the idle stretch");
    end
    if (commit_done !== 1'b0 || media_valid !== '0 || req_ready !== 2'b11 || s_axil_bvalid !== 1'b0
        || s_axil_rvalid !== 1'b0) begin
      fail($sformatf("output not quiet in the idle stretch: commit_done %b media_valid %b ready %b bvalid %b rvalid %b",
                     commit_done, media_valid, req_ready, s_axil_bvalid, s_axil_rvalid));
    end
  endfunction

  always @(posedge clk) begin
    if (idle_stretch) begin
      idle_check();
    end
  end

  // AXI4-Lite rules at each rising edge of csr_clk, which is also one of clk
  function automatic void axi_monitor();
    if (checks_on) begin
      if ((csr_rst_n !== 1'b1 || slave_sees_core_reset())
          && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)) begin
        fail($sformatf("AXI4-Lite ready high in reset (csr_rst_n %b rst_n %b): aw %b w %b ar %b",
                       csr_rst_n, rst_n, s_axil_awready, s_axil_wready, s_axil_arready));
      end
      if (csr_rst_n === 1'b1 && ($isunknown(s_axil_bvalid) || $isunknown(s_axil_rvalid))) begin
        fail("AXI4-Lite response valid is unknown");
      end
      if (s_axil_bvalid === 1'b1 && s_axil_bresp !== 2'b00) begin
        fail($sformatf("write response %b, expected OKAY", s_axil_bresp));
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rresp !== 2'b00) begin
        fail($sformatf("read response %b, expected OKAY", s_axil_rresp));
      end
    end
  endfunction

  // The channels are sampled just before each rising edge of csr_clk. The master tasks drive them
  // with nonblocking assignments at that edge, which an always block at the edge can already see.
  always @(negedge clk) begin
    if (csr_clk === 1'b0) begin
      #(half_ns * 0.9);
      axi_protocol();
    end
  end

  // The slave's handshake outputs as they stood just before each rising edge of csr_clk. The
  // master tasks judge a handshake by these, since a simulator may resume a task that waits on
  // the edge after the slave's registers have taken it.
  logic seen_awready;
  logic seen_wready;
  logic seen_arready;
  logic seen_bvalid;
  logic seen_rvalid;

  always @(negedge clk) begin
    if (csr_clk === 1'b0) begin
      #(half_ns * 0.8);
      seen_awready = s_axil_awready;
      seen_wready = s_axil_wready;
      seen_arready = s_axil_arready;
      seen_bvalid = s_axil_bvalid;
      seen_rvalid = s_axil_rvalid;
    end
  end

  // The slave sees a core reset through its synchronizer on csr_clk, at the second or third
  // csr_clk edge after rst_n falls, and may answer and accept until then.
  real core_reset_fall_ns;

  always @(negedge rst_n) begin
    core_reset_fall_ns = $realtime;
  end

  function automatic bit slave_sees_core_reset();
    return rst_n !== 1'b1 && $realtime > core_reset_fall_ns + 6.5 * period_ns;
  endfunction

  // Each response answers one accepted access, and stays unchanged while the master holds it
  function automatic void axi_protocol();
    if (csr_rst_n !== 1'b1) begin
      axi_reads_open = 0;
      axi_addresses_open = 0;
      axi_data_open = 0;
      axi_read_stalled = 1'b0;
      axi_write_stalled = 1'b0;
      return;
    end

    // Held responses
    if (checks_on && axi_read_stalled
        && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== axi_held_rdata || s_axil_rresp !== axi_held_rresp)) begin
      fail($sformatf("read response changed while rready was low: rvalid %b rdata %h, held %h",
                     s_axil_rvalid, s_axil_rdata, axi_held_rdata));
    end
    if (checks_on && axi_write_stalled && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== axi_held_bresp)) begin
      fail($sformatf("write response changed while bready was low: bvalid %b bresp %b", s_axil_bvalid,
                     s_axil_bresp));
    end

    // Responses against open accesses
    if (checks_on && s_axil_rvalid === 1'b1 && axi_reads_open == 0) begin
      fail("read response with no read address outstanding");
    end
    if (checks_on && s_axil_bvalid === 1'b1 && (axi_addresses_open == 0 || axi_data_open == 0)) begin
      fail("write response with no write address and data outstanding");
    end

    // Transfers of this edge
    if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
      axi_reads_open++;
    end
    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
      axi_addresses_open++;
    end
    if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
      axi_data_open++;
    end
    if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1 && axi_reads_open > 0) begin
      axi_reads_open--;
    end
    if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1 && axi_addresses_open > 0 && axi_data_open > 0) begin
      axi_addresses_open--;
      axi_data_open--;
    end
    axi_read_stalled = (s_axil_rvalid === 1'b1) && (s_axil_rready !== 1'b1);
    axi_write_stalled = (s_axil_bvalid === 1'b1) && (s_axil_bready !== 1'b1);
    axi_held_rdata = s_axil_rdata;
    axi_held_rresp = s_axil_rresp;
    axi_held_bresp = s_axil_bresp;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [REQ_W-1:0] request_word(int slice, logic [30:0] page, int line, bit store);
    logic [45:0] address;
    logic [31:0] tag;
    logic [2:0]  slice_bits;
    logic [5:0]  line_bits;
    logic [5:0]  byte_bits;
    logic        marker;
    slice_bits = 3'(slice);
    line_bits = 6'(line);
    byte_bits = 6'(random_stimulus());
    address = {page, slice_bits, line_bits, byte_bits};
    tag = next_tag;
    next_tag++;
    marker = (marker_percent > 0) && (below(100) < marker_percent);
    return {tag, marker, store, address};
  endfunction

  function automatic logic [31:0] push(int lane, int slice, logic [30:0] page, int line, bit store);
    logic [REQ_W-1:0] word;
    word = request_word(slice, page, line, store);
    lane_queue[lane].push_back(word);
    return word[RQ_HTAG_LO +: HTAG_W];
  endfunction

  // Random request over a pool of pages. Draws are made one per statement, because simulators
  // evaluate function arguments in different orders and the runs must match between them.
  function automatic logic [31:0] push_random(int lane, int slice, int tag_first, int tag_count,
                                               int set_first, int set_count, int line_count,
                                               int store_percent);
    int chosen;
    int tag_part;
    int set_index;
    int line;
    bit store;
    chosen = (slice < 0) ? below(SLICES) : slice;
    tag_part = tag_first + below(tag_count);
    set_index = set_first + below(set_count);
    line = below(line_count);
    store = below(100) < store_percent;
    return push(lane, chosen, page_of(tag_part, set_index), line, store);
  endfunction

  task automatic jitter_mode(int slice);
    int consume;
    int credit;
    consume = 60 + below(40);
    credit = 50 + below(50);
    set_mode(slice, MODE_NORMAL, consume, credit);
  endtask

  function automatic int outstanding();
    int total;
    total = lane_queue[0].size() + lane_queue[1].size();
    for (int slice = 0; slice < SLICES; slice++) begin
      total += expect_queue[slice].size();
    end
    return total;
  endfunction

  // Drop queued requests but keep the one on the lane, which may be taken at the next edge
  task automatic trim_lane(int lane);
    while (lane_queue[lane].size() > 1) begin
      void'(lane_queue[lane].pop_back());
    end
  endtask

  task automatic quiesce();
    int waited;
    waited = 0;
    while (outstanding() > 0 && waited < 6000) begin
      tick();
      waited++;
    end
    if (waited >= 6000) begin
      fail($sformatf("%0d requests still outstanding after 6000 cycles", outstanding()));
    end
    tick(24);
  endtask

  task automatic wait_commits();
    int waited;
    waited = 0;
    while ((commit_pending.size() > 0 || drain_pending.size() > 0) && waited < 8000) begin
      tick();
      waited++;
    end
    if (waited >= 8000) begin
      fail($sformatf("%0d commit requests got no commit_done", commit_pending.size()));
      commit_pending.delete();
      drain_pending.delete();
    end
  endtask

  // Stores that leave entries of a given size in one slice
  task automatic load_slice(int slice, int tag_part, int entry_count, int line_count);
    for (int index = 0; index < entry_count * line_count; index++) begin
      void'(push(index % 2, slice, page_of(tag_part, 100 + index / line_count), index % line_count, 1'b1));
    end
    quiesce();
  endtask

  task automatic request_commit();
    int count_before;
    int waited;
    count_before = commit_accepted_total;
    commit_push++;
    waited = 0;
    while (commit_accepted_total == count_before && waited < 20) begin
      tick();
      waited++;
    end
    if (commit_accepted_total == count_before) begin
      fail("commit_req was not taken");
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!ready_rose && waited < READY_LIMIT + 600) begin
      tick();
      waited++;
    end
  endtask

  task automatic set_mode(int slice, int mode, int consume = 100, int credit = 100);
    consume_mode[slice] = mode;
    consume_percent[slice] = consume;
    credit_percent[slice] = credit;
    release_budget[slice] = 0;
  endtask

  task automatic all_normal();
    for (int slice = 0; slice < SLICES; slice++) begin
      set_mode(slice, MODE_NORMAL);
    end
  endtask

  task automatic assert_core_reset(real fraction);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(int hold_cycles);
    assert_core_reset(0.4);
    tick(hold_cycles);
    release_core_reset();
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------
  // A change that these tasks make at a csr_clk edge can reach the slave's registers at that
  // same edge in some simulators, so a change that the slave must see only at the next edge
  // waits for this delay after the edge.
  task automatic past_edge();
    #(period_ns * 0.2);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_pending;
    bit data_pending;
    int waited;
    int held;
    @(posedge csr_clk);
    past_edge();
    s_axil_bready <= (axi_hold == 0);
    s_axil_awvalid <= 1'b1;
    s_axil_awaddr <= address;
    s_axil_wvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hf;
    address_pending = 1'b1;
    data_pending = 1'b1;
    waited = 0;
    while (address_pending || data_pending) begin
      @(posedge csr_clk);
      past_edge();
      if (address_pending && seen_awready === 1'b1) begin
        address_pending = 1'b0;
        s_axil_awvalid <= 1'b0;
      end
      if (data_pending && seen_wready === 1'b1) begin
        data_pending = 1'b0;
        s_axil_wvalid <= 1'b0;
      end
      waited++;
      if (waited > AXI_LIMIT) begin
        fail($sformatf("AXI4-Lite write to %h not accepted", address));
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        return;
      end
    end
    axi_accept_cycle = cycle;

    // Response, with bready held low for axi_hold edges once bvalid is seen
    waited = 0;
    held = 0;
    do begin
      @(posedge csr_clk);
      waited++;
      if (seen_bvalid === 1'b1 && s_axil_bready === 1'b1) begin
        break;
      end
      if (seen_bvalid === 1'b1) begin
        held++;
        if (held >= axi_hold) begin
          past_edge();
          s_axil_bready <= 1'b1;
        end
      end
    end while (waited <= AXI_LIMIT);
    if (waited > AXI_LIMIT) begin
      fail($sformatf("AXI4-Lite write to %h got no response", address));
    end
    past_edge();
    s_axil_bready <= (axi_hold == 0);
    @(negedge clk);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int waited;
    int held;
    data = 'x;
    @(posedge csr_clk);
    past_edge();
    s_axil_rready <= (axi_hold == 0);
    s_axil_arvalid <= 1'b1;
    s_axil_araddr <= address;
    waited = 0;
    do begin
      @(posedge csr_clk);
      past_edge();
      waited++;
    end while (seen_arready !== 1'b1 && waited <= AXI_LIMIT);
    s_axil_arvalid <= 1'b0;
    if (waited > AXI_LIMIT) begin
      fail($sformatf("AXI4-Lite read of %h not accepted", address));
      return;
    end
    axi_accept_cycle = cycle;

    // Data, with rready held low for axi_hold edges once rvalid is seen
    waited = 0;
    held = 0;
    do begin
      @(posedge csr_clk);
      waited++;
      if (seen_rvalid === 1'b1 && s_axil_rready === 1'b1) begin
        break;
      end
      if (seen_rvalid === 1'b1) begin
        held++;
        if (held >= axi_hold) begin
          past_edge();
          s_axil_rready <= 1'b1;
        end
      end
    end while (waited <= AXI_LIMIT);
    data = s_axil_rdata;
    past_edge();
    s_axil_rready <= (axi_hold == 0);
    if (waited > AXI_LIMIT) begin
      fail($sformatf("AXI4-Lite read of %h got no data", address));
      data = 'x;
      return;
    end
    @(negedge clk);
  endtask

  task automatic axi_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // Reads offered back to back. The next address is offered at the edge that takes the previous
  // one, and rready is held low for zero to three edges of each response.
  task automatic axi_read_series(logic [11:0] addresses [$], logic [31:0] expected [$],
                                 logic [31:0] masks [$]);
    int count;
    count = addresses.size();
    @(posedge csr_clk);
    past_edge();
    fork
      begin
        int waited;
        for (int index = 0; index < count; index++) begin
          past_edge();
          s_axil_arvalid <= 1'b1;
          s_axil_araddr <= addresses[index];
          waited = 0;
          do begin
            @(posedge csr_clk);
            past_edge();
            waited++;
          end while (seen_arready !== 1'b1 && waited <= AXI_LIMIT);
          if (waited > AXI_LIMIT) begin
            fail($sformatf("AXI4-Lite read of %h in a series not accepted", addresses[index]));
            break;
          end
        end
        past_edge();
        s_axil_arvalid <= 1'b0;
      end
      begin
        int waited;
        int hold;
        int held;
        for (int index = 0; index < count; index++) begin
          hold = below(4);
          past_edge();
          s_axil_rready <= (hold == 0);
          held = 0;
          waited = 0;
          do begin
            @(posedge csr_clk);
            waited++;
            if (seen_rvalid === 1'b1 && s_axil_rready === 1'b1) begin
              break;
            end
            if (seen_rvalid === 1'b1) begin
              held++;
              if (held >= hold) begin
                past_edge();
                s_axil_rready <= 1'b1;
              end
            end
          end while (waited <= 2 * AXI_LIMIT);
          if (waited > 2 * AXI_LIMIT) begin
            fail($sformatf("AXI4-Lite read of %h in a series got no data", addresses[index]));
            break;
          end
          if ((s_axil_rdata & masks[index]) !== (expected[index] & masks[index])) begin
            fail($sformatf("register %h reads %h in a series (rready held %0d), expected %h (mask %h)",
                           addresses[index], s_axil_rdata, hold, expected[index], masks[index]));
          end
        end
        past_edge();
        s_axil_rready <= 1'b1;
      end
    join
    @(negedge clk);
  endtask

  // Writes offered back to back, with bready held low for zero to three edges of each response
  task automatic axi_write_series(logic [11:0] addresses [$], logic [31:0] values [$]);
    int count;
    count = addresses.size();
    @(posedge csr_clk);
    fork
      begin
        bit address_pending;
        bit data_pending;
        int waited;
        for (int index = 0; index < count; index++) begin
          past_edge();
          s_axil_awvalid <= 1'b1;
          s_axil_awaddr <= addresses[index];
          s_axil_wvalid <= 1'b1;
          s_axil_wdata <= values[index];
          s_axil_wstrb <= 4'hf;
          address_pending = 1'b1;
          data_pending = 1'b1;
          waited = 0;
          while ((address_pending || data_pending) && waited <= AXI_LIMIT) begin
            @(posedge csr_clk);
            past_edge();
            waited++;
            if (address_pending && seen_awready === 1'b1) begin
              address_pending = 1'b0;
              s_axil_awvalid <= 1'b0;
            end
            if (data_pending && seen_wready === 1'b1) begin
              data_pending = 1'b0;
              s_axil_wvalid <= 1'b0;
            end
          end
          if (waited > AXI_LIMIT) begin
            past_edge();
            fail($sformatf("AXI4-Lite write to %h in a series not accepted", addresses[index]));
            s_axil_awvalid <= 1'b0;
            s_axil_wvalid <= 1'b0;
            break;
          end
        end
      end
      begin
        int waited;
        int hold;
        int held;
        for (int index = 0; index < count; index++) begin
          hold = below(4);
          past_edge();
          s_axil_bready <= (hold == 0);
          held = 0;
          waited = 0;
          do begin
            @(posedge csr_clk);
            waited++;
            if (seen_bvalid === 1'b1 && s_axil_bready === 1'b1) begin
              break;
            end
            if (seen_bvalid === 1'b1) begin
              held++;
              if (held >= hold) begin
                past_edge();
                s_axil_bready <= 1'b1;
              end
            end
          end while (waited <= 2 * AXI_LIMIT);
          if (waited > 2 * AXI_LIMIT) begin
            fail($sformatf("AXI4-Lite write to %h in a series got no response", addresses[index]));
            break;
          end
        end
        past_edge();
        s_axil_bready <= 1'b1;
      end
    join
    @(negedge clk);
  endtask

  task automatic configure(bit enable, int threshold, logic [30:0] base);
    axi_write(CSR_CTRL, 32'd0);
    axi_write(CSR_SHADOW_BASE, {1'b0, base});
    axi_write(CSR_THRESHOLD, 32'(threshold));
    axi_write(CSR_CTRL, {31'd0, enable});
    cfg_enable = enable;
    cfg_threshold = 7'(threshold);
    cfg_shadow_base = base;
    print_config();
    tick(16);
  endtask

  task automatic read_status(output logic [31:0] status);
    axi_read(CSR_STATUS, status);
    tick();
  endtask

  // --------------------------------------------------------------------------
  // Power-on reset
  // --------------------------------------------------------------------------
  task automatic power_on_reset();
    #(period_ns * 0.25);
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    wait_ready();
  endtask

  // --------------------------------------------------------------------------
  // Test: workload
  // --------------------------------------------------------------------------
  task automatic measure_stream(int slice, bit store, output int percent);
    int count_start;
    int cycle_start;
    int page_index;
    int line;
    page_index = 0;
    line = 0;
    count_start = 0;
    cycle_start = 0;
    for (int step = 0; step < 64 + 400; step++) begin
      while (lane_queue[0].size() < 4) begin
        if (store) begin
          void'(push(0, slice, page_of(2, page_index), line, 1'b1));
          line++;
          if (line == LINES) begin
            line = 0;
            page_index++;
          end
        end else begin
          void'(push_random(0, slice, 1, 1, 0, 16, LINES, 0));
        end
      end
      if (step == 64) begin
        count_start = slice_accepts[slice];
        cycle_start = cycle;
      end
      tick();
    end
    percent = (slice_accepts[slice] - count_start) * 100 / (cycle - cycle_start);
    trim_lane(0);
    quiesce();
  endtask

  // Status and every counter register, in one order
  task automatic read_counters(output logic [31:0] values [3 * SLICES + 3]);
    axi_read(CSR_STATUS, values[0]);
    axi_read(CSR_COMMITS, values[1]);
    axi_read(CSR_EARLY, values[2]);
    for (int slice = 0; slice < SLICES; slice++) begin
      axi_read(CSR_SHADOW_READS + 12'(4 * slice), values[3 + 3 * slice]);
      axi_read(CSR_ALLOCATIONS + 12'(4 * slice), values[4 + 3 * slice]);
      axi_read(CSR_FULL_STALLS + 12'(4 * slice), values[5 + 3 * slice]);
    end
  endtask

  // No request, commit or register access for IDLE_CYCLES once the top is calm. Every SRAM
  // stays unclocked, and the registers read the same before and after.
  task automatic idle_stretch_run();
    logic [31:0] counts_before [3 * SLICES + 3];
    logic [31:0] counts_after [3 * SLICES + 3];
    longint      edges;
    int          waited;
    int          first;
    waited = 0;
    while (sram_calm_cycles < 32 && waited < DRAIN_LIMIT) begin
      tick();
      waited++;
    end
    if (sram_calm_cycles < 32) begin
      fail("top never calm before the idle stretch");
    end
    read_counters(counts_before);
    tick(2);

    idle_inputs = held_inputs();
    idle_cycles = 0;
    first = cycle;
    edges = sram_enable_pkg::edges_total();
    idle_stretch = 1'b1;
    tick(IDLE_CYCLES);
    idle_stretch = 1'b0;
    edges = sram_enable_pkg::edges_total() - edges;
    $display("INFO idle stretch: %0d cycles from cycle %0d, %0d SRAM clock edges, %0d calm cycles at its end",
             idle_cycles, first, edges, sram_calm_cycles);
    if (idle_cycles != IDLE_CYCLES) begin
      fail($sformatf("idle stretch judged %0d cycles, %0d expected", idle_cycles, IDLE_CYCLES));
    end
    if (edges != 0) begin
      fail($sformatf("%0d SRAM clock edges in the idle stretch", edges));
    end
    if (sram_calm_cycles < IDLE_CYCLES + 32) begin
      fail("top not calm through the idle stretch");
    end

    read_counters(counts_after);
    for (int index = 0; index < 3 * SLICES + 3; index++) begin
      if (counts_after[index] !== counts_before[index]) begin
        fail($sformatf("register %0d of the counter list read %h before the idle stretch and %h after", index,
                       counts_before[index], counts_after[index]));
      end
    end
  endtask

  task automatic test_workload();
    int read_rate;
    int store_rate;
    configure(1'b1, 32, BASE_DEFAULT);

    // Shadow lines for the read stream
    for (int index = 0; index < 48; index++) begin
      void'(push_random(index % 2, 2, 1, 1, 0, 16, LINES, 100));
    end
    quiesce();

    measure_stream(2, 1'b0, read_rate);
    measure_stream(2, 1'b1, store_rate);
    $display("FIGURE read_rate_pct %0d", read_rate);
    $display("FIGURE store_rate_pct %0d", store_rate);
    if (read_rate < 100) begin
      fail($sformatf("read rate %0d%% is below 100%%", read_rate));
    end
    if (store_rate < 50) begin
      fail($sformatf("store rate %0d%% is below 50%%", store_rate));
    end

    // Mixed traffic over all slices with a commit
    for (int step = 0; step < 1500; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_queue[lane].size() < 2 && below(100) < 80) begin
          void'(push_random(lane, -1, 8, 4, 0, 32, LINES, 50));
        end
      end
      if (step == 500) begin
        commit_push++;
      end
      tick();
    end
    quiesce();
    wait_commits();
    idle_stretch_run();
  endtask

  // --------------------------------------------------------------------------
  // Test: lanes
  // --------------------------------------------------------------------------
  task automatic test_lanes();
    logic [31:0] store_tag;
    logic [31:0] read_tag;
    logic [30:0] page;
    int          tries;
    int          steps;
    configure(1'b1, 32, BASE_DEFAULT);

    // Both lanes to slice 5 with its credits exhausted
    set_mode(5, MODE_PAUSED);
    steps = 0;
    while (!(stall_count[0] > 30 && stall_count[1] > 30) && steps < 2000) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_queue[lane].size() < 2) begin
          void'(push_random(lane, 5, 3, 1, 9, 1, 4, 50));
        end
      end
      tick();
      steps++;
    end
    if (steps >= 2000) begin
      fail("lanes to slice 5 never stalled");
    end
    $display("INFO both lanes stalled on slice 5 after %0d cycles", steps);
    set_mode(5, MODE_NORMAL, 30, 50);
    for (int step = 0; step < 400; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_queue[lane].size() < 2) begin
          void'(push_random(lane, 5, 3, 1, 9, 1, 4, 50));
        end
      end
      tick();
    end
    quiesce();
    set_mode(5, MODE_NORMAL);

    // A store to slice 6 behind a stalled slice-1 request in lane 0
    page = page_of(4, 17);
    set_mode(1, MODE_PAUSED);
    steps = 0;
    while (stall_count[0] <= 30 && steps < 2000) begin
      if (lane_queue[0].size() == 0) begin
        void'(push_random(0, 1, 4, 1, 0, 8, LINES, 0));
      end
      tick();
      steps++;
    end
    store_tag = push(0, 6, page, 5, 1'b1);
    tries = 0;
    while (!accept_cycle_of.exists(store_tag) && tries < 8) begin
      release_budget[1]++;
      tick(20);
      tries++;
    end
    if (!accept_cycle_of.exists(store_tag)) begin
      fail("the store behind the stalled request was never accepted");
    end
    read_tag = push(1, 6, page, 5, 1'b0);
    tick(4);
    if (command_cycle_of.exists(store_tag)) begin
      fail("lane scenario not reached: the store left lane 0 before the read was accepted");
    end else if (!accept_cycle_of.exists(read_tag)) begin
      fail("lane 1 did not accept the read while lane 0 waited");
    end
    tick(40);
    if (command_cycle_of.exists(read_tag)) begin
      fail("the read on lane 1 overtook the older store in lane 0");
    end
    set_mode(1, MODE_NORMAL);
    quiesce();
  endtask

  // --------------------------------------------------------------------------
  // Test: commit
  // --------------------------------------------------------------------------
  task automatic test_commit();
    logic [31:0] status;
    int          steps;
    int          start;
    int          bound;
    int          count;
    int          lines_total;
    int          entries_total;
    int          dones;
    configure(1'b1, 32, BASE_DEFAULT);

    // Commit with slice 3 out of credits and stores waiting in lane 0
    set_mode(3, MODE_PAUSED);
    steps = 0;
    while (stall_count[0] <= 30 && steps < 2000) begin
      if (lane_queue[0].size() == 0) begin
        void'(push(0, 3, page_of(5, steps % 16), (steps / 16) % LINES, 1'b1));
      end
      if (lane_queue[1].size() < 2) begin
        void'(push_random(1, 4 + below(4), 5, 2, 0, 16, LINES, 70));
      end
      tick();
      steps++;
    end
    request_commit();
    tick(80);
    if (commit_done_total != 0) begin
      fail("commit_done while slice 3 still held stores of the epoch");
    end
    set_mode(3, MODE_NORMAL);
    quiesce();
    wait_commits();

    // Host commit during an early commit of slice 2, set 5. Slice 6 holds more walk commands than
    // its credits and queue take, and its paused controller keeps the early sequence running.
    load_slice(6, 12, 4, 10);
    set_mode(6, MODE_PAUSED);
    dones = commit_done_total;
    for (int index = 0; index <= WAYS; index++) begin
      void'(push(0, 2, page_of(16 + index, 5), index, 1'b1));
    end
    quiesce();
    steps = 0;
    status = '0;
    while (status[0] !== 1'b1 && steps < 10) begin
      read_status(status);
      steps++;
    end
    if (status[0] !== 1'b1) begin
      fail("no sequence runs after the full set of slice 2");
    end
    for (int index = 0; index < 12; index++) begin
      void'(push(index % 2, (index % 3) * 3 + 1, page_of(6, index), index, 1'b1));
    end
    quiesce();
    request_commit();
    tick(10);
    read_status(status);
    if (status[1] !== 1'b1 || status[0] !== 1'b1) begin
      fail($sformatf("STATUS %h during the early commit, expected a held host commit", status));
    end
    tick(40);
    if (commit_done_total != dones) begin
      fail("commit_done while the early sequence still runs");
    end
    set_mode(6, MODE_NORMAL);
    wait_commits();
    axi_expect(CSR_EARLY, 32'd1);

    // Commit under a saturated read stream to slice 4
    for (int index = 0; index < 60; index++) begin
      void'(push(index % 2, 4, page_of(7, index / 10), index % 10, 1'b1));
    end
    quiesce();
    lines_total = 0;
    entries_total = 0;
    foreach (entries[key]) begin
      if (int'(key[33:31]) == 4) begin
        count = popcount(entries[key].lines);
        entries_total++;
        lines_total += (count <= int'(cfg_threshold)) ? count : LINES - count + 1;
      end
    end
    bound = 256 * 4 + 4 * (lines_total + entries_total) + COMMIT_MARGIN;
    start = 0;
    for (int step = 0; step < 8000; step++) begin
      while (lane_queue[0].size() < 4) begin
        void'(push_random(0, 4, 7, 1, 0, 8, 12, 0));
      end
      if (step == 60) begin
        start = cycle;
        commit_push++;
      end
      tick();
      if (step > 60 && commit_pending.size() == 0) begin
        break;
      end
    end
    $display("INFO commit under a saturated stream took %0d cycles, bound %0d (%0d entries, %0d commands)",
             last_done_cycle - start, bound, entries_total, lines_total);
    if (commit_pending.size() != 0 || last_done_cycle - start > bound) begin
      fail($sformatf("commit under a saturated stream exceeded its bound of %0d cycles", bound));
    end
    trim_lane(0);
    quiesce();
    wait_commits();

    // commit_req during a running sequence is held, slice 6 keeping the first one open
    load_slice(6, 13, 4, 10);
    for (int index = 0; index < 16; index++) begin
      void'(push(index % 2, index % 6, page_of(8, index), index, 1'b1));
    end
    quiesce();
    set_mode(6, MODE_PAUSED);
    dones = commit_done_total;
    request_commit();
    tick(40);
    read_status(status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("STATUS %h 40 cycles after commit_req, expected a running sequence", status));
    end
    for (int index = 0; index < 16; index++) begin
      void'(push(index % 2, index % 6, page_of(9, index), index, 1'b1));
    end
    quiesce();
    request_commit();
    tick(4);
    read_status(status);
    if (status[1] !== 1'b1) begin
      fail($sformatf("STATUS %h after a second commit_req, expected a held host commit", status));
    end
    tick(40);
    if (commit_done_total != dones) begin
      fail("commit_done while the first sequence still runs");
    end
    set_mode(6, MODE_NORMAL);
    wait_commits();

    // A full set in slice 2 while a host sequence runs gives a held early commit
    load_slice(6, 14, 4, 10);
    set_mode(6, MODE_PAUSED);
    request_commit();
    tick(40);
    for (int index = 0; index <= WAYS; index++) begin
      void'(push(0, 2, page_of(24 + index, 77), index, 1'b1));
    end
    quiesce();
    read_status(status);
    if (status[2] !== 1'b1 || status[0] !== 1'b1) begin
      fail($sformatf("STATUS %h after a full set during a sequence, expected a held early commit", status));
    end
    set_mode(6, MODE_NORMAL);
    wait_commits();
    status = '1;
    for (int poll = 0; poll < 50 && status[2:0] != 3'b000; poll++) begin
      read_status(status);
      tick(20);
    end
    if (status[2:0] != 3'b000) begin
      fail($sformatf("STATUS %h, the held early commit never ended", status));
    end
    axi_expect(CSR_EARLY, 32'd2);

    threshold_commit();
    for (int pair = 0; pair < SLICES / 2; pair++) begin
      commit_under_streams(2 * pair, 2 * pair + 1, 26 + pair);
    end
  endtask

  // Entries on both sides of a threshold of 3 in four ways of every slice: 4 set lines swap,
  // 3 copy home, 64 swap with no copy, 1 copies home. Each slice starts the list at another way.
  task automatic threshold_commit();
    int counts [4];
    int count;
    counts[0] = 4;
    counts[1] = 3;
    counts[2] = LINES;
    counts[3] = 1;
    configure(1'b1, 3, BASE_DEFAULT);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int way = 0; way < 4; way++) begin
        count = counts[(way + slice) % 4];
        for (int line = 0; line < count; line++) begin
          void'(push((slice + line) % 2, slice, page_of(30 + way, 33 + slice), (line * 5) % LINES, 1'b1));
        end
      end
    end
    quiesce();
    request_commit();
    wait_commits();
    configure(1'b1, 32, BASE_DEFAULT);
  endtask

  // Walk bound of one slice from its live entries (Bonaire-SRE interface, section 9.5)
  function automatic int walk_bound(int slice);
    int count;
    int commands;
    int entry_count;
    commands = 0;
    entry_count = 0;
    foreach (entries[key]) begin
      if (int'(key[33:31]) == slice) begin
        count = popcount(entries[key].lines);
        entry_count++;
        commands += (count <= int'(cfg_threshold)) ? count : LINES - count + 1;
      end
    end
    return 4 * (SETS + commands + 2 * entry_count);
  endfunction

  // Commit while each lane keeps one slice's lookups busy with reads
  task automatic commit_under_streams(int first, int second, int tag_part);
    int slices [LANES];
    int bound;
    int start;
    int accepts [LANES];
    int limit;
    slices[0] = first;
    slices[1] = second;
    for (int index = 0; index < 60; index++) begin
      void'(push(0, first, page_of(tag_part, index / 10), index % 10, 1'b1));
      void'(push(1, second, page_of(tag_part, index / 10), (index * 7) % LINES, 1'b1));
    end
    quiesce();
    bound = walk_bound(first);
    if (walk_bound(second) > bound) begin
      bound = walk_bound(second);
    end
    bound += COMMIT_MARGIN;
    limit = bound + 400;
    start = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      accepts[lane] = 0;
    end
    for (int step = 0; step < 60 + limit; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        while (lane_queue[lane].size() < 4) begin
          void'(push_random(lane, slices[lane], tag_part, 1, 0, 6, 12, 0));
        end
      end
      if (step == 60) begin
        start = cycle;
        for (int lane = 0; lane < LANES; lane++) begin
          accepts[lane] = slice_accepts[slices[lane]];
        end
        commit_push++;
      end
      tick();
      if (step > 60 && commit_pending.size() == 0) begin
        break;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      accepts[lane] = slice_accepts[slices[lane]] - accepts[lane];
    end
    $display("INFO commit under streams to slices %0d and %0d took %0d cycles, bound %0d, %0d and %0d reads taken",
             first, second, (commit_pending.size() == 0) ? last_done_cycle - start : cycle - start, bound,
             accepts[0], accepts[1]);
    if (commit_pending.size() != 0 || last_done_cycle - start > bound) begin
      fail($sformatf("commit under streams to slices %0d and %0d exceeded its bound of %0d cycles",
                     first, second, bound));
    end
    trim_lane(0);
    trim_lane(1);
    quiesce();
    wait_commits();
  endtask

  // --------------------------------------------------------------------------
  // Test: core reset
  // --------------------------------------------------------------------------
  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] first_tag;
    configure(1'b1, 32, BASE_DEFAULT);
    load_slice(6, 19, 4, 10);
    for (int slice = 0; slice < SLICES; slice++) begin
      set_mode(slice, MODE_NORMAL, 25, 100);
    end
    for (int step = 0; step < 400; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_queue[lane].size() < 2) begin
          void'(push_random(lane, -1, 10, 3, 0, 16, LINES, 60));
        end
      end
      if (step == 300) begin
        set_mode(6, MODE_PAUSED);
        commit_push++;
      end
      tick();
    end
    read_status(status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("STATUS %h: no sequence running before the core reset", status));
    end

    // Reset in mid-traffic, with fresh requests waiting on the lanes
    assert_core_reset(0.3);
    lane_queue[0].delete();
    lane_queue[1].delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      buffer_size[slice] = 3;
      set_mode(slice, MODE_FILL);
    end
    first_tag = push(0, 0, page_of(11, 1), 1, 1'b1);
    for (int index = 0; index < 4 * SLICES; index++) begin
      void'(push(index % 2, index % SLICES, page_of(11, 2 + index / SLICES), index, index % 3 != 0));
    end
    tick(20);
    release_core_reset();

    // Registers back at their reset values during the clear
    tick(8);
    axi_expect(CSR_CTRL, 32'd0, 32'h1);
    axi_expect(CSR_THRESHOLD, 32'(THRESHOLD_RESET), 32'h7f);
    axi_expect(CSR_SHADOW_BASE, 32'd0, 32'h7fff_ffff);
    axi_expect(CSR_COMMITS, 32'd0);
    axi_expect(CSR_STATUS, 32'd0, 32'hf);
    configure(1'b1, 32, BASE_DEFAULT);
    wait_ready();
    if (!accept_cycle_of.exists(first_tag)) begin
      fail("the request waiting through the reset was not taken");
    end else if (accept_cycle_of[first_tag] != lane_ready_cycle[0]) begin
      fail($sformatf("the request waiting through the reset was taken at cycle %0d, lane 0 ready at %0d",
                     accept_cycle_of[first_tag], lane_ready_cycle[0]));
    end
    tick(4);
    axi_expect(CSR_STATUS, 32'h8, 32'hf);

    // Traffic against controllers of three buffers, then a commit
    tick(160);
    for (int step = 0; step < 600; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_queue[lane].size() < 2) begin
          void'(push_random(lane, -1, 12, 3, 0, 16, LINES, 60));
        end
      end
      if (step == 200) begin
        commit_push++;
      end
      tick();
    end
    quiesce();
    wait_commits();
  endtask

  // --------------------------------------------------------------------------
  // Test: CSR reset
  // --------------------------------------------------------------------------
  task automatic test_csr_reset();
    logic [31:0] data;
    int          edges;
    configure(1'b1, 40, BASE_OTHER);
    for (int step = 0; step < 300; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_queue[lane].size() < 2) begin
          void'(push_random(lane, -1, 13, 3, 0, 16, LINES, 60));
        end
      end
      if (step == 20) begin
        commit_push++;
      end
      tick();
    end
    wait_commits();

    // CSR reset alone while traffic runs
    fork
      begin
        for (int step = 0; step < 400; step++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (lane_queue[lane].size() < 2) begin
              void'(push_random(lane, -1, 14, 3, 0, 16, LINES, 60));
            end
          end
          tick();
        end
      end
      begin
        tick(50);
        @(posedge csr_clk);
        #(period_ns * 0.5);
        csr_rst_n = 1'b0;
        repeat (6) @(posedge csr_clk);
        @(negedge csr_clk);
        csr_rst_n = 1'b1;

        // Read in the first cycle after the reset
        @(posedge csr_clk);
        past_edge();
        s_axil_arvalid <= 1'b1;
        s_axil_araddr <= CSR_CTRL;
        edges = 0;
        do begin
          @(posedge csr_clk);
          past_edge();
          edges++;
        end while (seen_arready !== 1'b1 && edges < 50);
        s_axil_arvalid <= 1'b0;
        $display("INFO read accepted at csr_clk edge %0d after csr_rst_n rose", edges + 1);
        if (edges + 1 > 4) begin
          fail($sformatf("AXI4-Lite read accepted only at csr_clk edge %0d after its reset", edges + 1));
        end
        edges = 0;
        do begin
          @(posedge csr_clk);
          edges++;
        end while (s_axil_rvalid !== 1'b1 && edges < 50);
        data = s_axil_rdata;
        if (data[0] !== 1'b1) begin
          fail($sformatf("CTRL reads %h after the CSR reset, ENABLE lost", data));
        end
        axi_expect(CSR_THRESHOLD, 32'd40, 32'h7f);
        axi_expect(CSR_SHADOW_BASE, {1'b0, BASE_OTHER}, 32'h7fff_ffff);
        axi_expect(CSR_COMMITS, 32'd1);
      end
    join
    commit_push++;
    quiesce();
    wait_commits();
    axi_expect(CSR_COMMITS, 32'd2);
  endtask

  // --------------------------------------------------------------------------
  // Test: AXI4-Lite during a core reset
  // --------------------------------------------------------------------------
  task automatic test_axi_reset();
    bit          address_pending;
    bit          data_pending;
    bit          response_seen;
    bit          answered_early;
    bit          reset_started;
    string       when;
    int          waited;
    int          release_time;
    logic [31:0] data;
    logic [31:0] expected_threshold;
    configure(1'b1, 32, BASE_DEFAULT);
    for (int index = 0; index < 40; index++) begin
      void'(push_random(index % 2, -1, 15, 2, 0, 8, LINES, 60));
    end
    quiesce();

    // Writes accepted 0 to 11 cycles before rst_n falls. A write answered before the slave sees the
    // reset is undone by it, also where the answer comes in the two or three csr_clk cycles after
    // rst_n falls. With no delay the reset comes before any clk edge could have taken the write, so
    // it must land after the reset or be answered before the slave sees it. With a longer delay it
    // may have landed before the reset and been lost, so either value is accepted then. No write is
    // answered once the slave sees the reset.
    for (int delay = 0; delay < 12; delay++) begin
      @(posedge csr_clk);
      past_edge();
      s_axil_awvalid <= 1'b1;
      s_axil_awaddr <= CSR_THRESHOLD;
      s_axil_wvalid <= 1'b1;
      s_axil_wdata <= 32'(70 + delay);
      s_axil_wstrb <= 4'hf;
      address_pending = 1'b1;
      data_pending = 1'b1;
      waited = 0;
      while ((address_pending || data_pending) && waited < AXI_LIMIT) begin
        @(posedge csr_clk);
        past_edge();
        if (address_pending && seen_awready === 1'b1) begin
          address_pending = 1'b0;
          s_axil_awvalid <= 1'b0;
        end
        if (data_pending && seen_wready === 1'b1) begin
          data_pending = 1'b0;
          s_axil_wvalid <= 1'b0;
        end
        waited++;
      end
      response_seen = 1'b0;
      answered_early = 1'b0;
      reset_started = 1'b0;
      fork
        begin
          repeat (delay) @(posedge clk);
          #(period_ns * 0.25);
          reset_started = 1'b1;
          rst_n = 1'b0;
          tick(12);
          release_core_reset();
        end
        begin
          waited = 0;
          do begin
            @(posedge csr_clk);
            // Sample after the edge, so a response raised on it is seen before a reset that follows
            #(period_ns * 0.1);
            waited++;
            if (s_axil_bvalid === 1'b1) begin
              response_seen = 1'b1;
              answered_early = !reset_started || rst_n !== 1'b1;
              if (slave_sees_core_reset()) begin
                fail("write response after the slave saw the core reset");
              end
            end
          end while (!response_seen && waited < AXI_LIMIT);
          if (!response_seen) begin
            fail("the write accepted before the core reset got no response");
          end
        end
      join
      tick(8);
      expected_threshold = answered_early ? 32'(THRESHOLD_RESET) : 32'(70 + delay);
      when = answered_early ? "before" : "after";
      axi_read(CSR_THRESHOLD, data);
      $display("INFO write %0d cycles before the core reset answered %s it, SWAP_THRESHOLD %0d", delay,
               when, data[6:0]);
      if (data[6:0] !== expected_threshold[6:0]
          && !(delay > 0 && !answered_early && data[6:0] === 7'(THRESHOLD_RESET))) begin
        fail($sformatf("SWAP_THRESHOLD %0d after a write answered %s the core reset, expected %0d",
                       data[6:0], when, expected_threshold[6:0]));
      end
      cfg_threshold = data[6:0];
      print_config();
      axi_expect(CSR_CTRL, 32'd0, 32'h1);
    end

    // Read attempted during a second core reset
    wait_ready();
    assert_core_reset(0.6);
    tick(4);
    fork
      begin
        axi_read(CSR_THRESHOLD, data);
      end
      begin
        tick(20);
        release_core_reset();
        release_time = cycle;
      end
    join
    if (axi_accept_cycle < release_time) begin
      fail("AXI4-Lite read accepted during the core reset");
    end
    if (data[6:0] !== 7'(THRESHOLD_RESET)) begin
      fail($sformatf("SWAP_THRESHOLD reads %0d after the core reset, expected %0d", data[6:0],
                     THRESHOLD_RESET));
    end
    wait_ready();
    configure(1'b1, 32, BASE_DEFAULT);
    for (int step = 0; step < 300; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_queue[lane].size() < 2) begin
          void'(push_random(lane, -1, 16, 2, 0, 8, LINES, 60));
        end
      end
      tick();
    end
    commit_push++;
    quiesce();
    wait_commits();
  endtask

  // --------------------------------------------------------------------------
  // Test: reset edge
  // --------------------------------------------------------------------------
  task automatic test_reset_edge();
    real fractions [3];
    int  waited;
    fractions[0] = 0.1;
    fractions[1] = 0.5;
    fractions[2] = 0.9;
    for (int round = 0; round < 3; round++) begin
      configure(1'b1, 32, BASE_DEFAULT);
      waited = 0;
      while (waited < 500) begin
        for (int lane = 0; lane < LANES; lane++) begin
          while (lane_queue[lane].size() < 3) begin
            void'(push_random(lane, -1, 17, 2, 0, 8, LINES, 50));
          end
        end
        @(posedge clk);
        #(period_ns * fractions[round]);
        if (waited > 50 && req_valid === 2'b11 && req_ready === 2'b11) begin
          break;
        end
        waited++;
      end
      if (waited >= 500) begin
        fail("never saw both lanes valid and ready");
      end

      // Both lanes hold valid and ready, and commit_req is high, when rst_n falls
      commit_req = 1'b1;
      rst_n = 1'b0;
      tick(12);
      lane_queue[0].delete();
      lane_queue[1].delete();
      release_core_reset();
      wait_ready();
      tick(4);
    end

    // CSR reset with a read address offered
    @(posedge csr_clk);
    past_edge();
    s_axil_arvalid <= 1'b1;
    s_axil_araddr <= CSR_STATUS;
    #(period_ns * 0.5);
    csr_rst_n = 1'b0;
    @(posedge csr_clk);
    past_edge();
    s_axil_arvalid <= 1'b0;
    repeat (4) @(posedge csr_clk);
    @(negedge csr_clk);
    csr_rst_n = 1'b1;
    repeat (6) @(posedge csr_clk);
    if (s_axil_rvalid === 1'b1) begin
      fail("read data for an address offered during the CSR reset");
    end
    configure(1'b1, 32, BASE_DEFAULT);
    for (int step = 0; step < 200; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_queue[lane].size() < 2) begin
          void'(push_random(lane, -1, 18, 2, 0, 8, LINES, 50));
        end
      end
      tick();
    end
    quiesce();
  endtask

  // --------------------------------------------------------------------------
  // Test: registers
  // --------------------------------------------------------------------------
  task automatic check_counters();
    for (int slice = 0; slice < SLICES; slice++) begin
      axi_expect(CSR_SHADOW_READS + 12'(4 * slice), 32'(bench_shadow_reads[slice]));
      axi_expect(CSR_ALLOCATIONS + 12'(4 * slice), 32'(bench_allocations[slice]));
    end
  endtask

  task automatic test_csr();
    logic [11:0] unmapped [6];
    logic [31:0] data;
    unmapped[0] = 12'h018;
    unmapped[1] = 12'h0fc;
    unmapped[2] = 12'h120;
    unmapped[3] = 12'h1a0;
    unmapped[4] = 12'h400;
    unmapped[5] = 12'hffc;

    // Reset values
    axi_expect(CSR_CTRL, 32'd0, 32'h1);
    axi_expect(CSR_THRESHOLD, 32'(THRESHOLD_RESET), 32'h7f);
    axi_expect(CSR_SHADOW_BASE, 32'd0, 32'h7fff_ffff);
    axi_expect(CSR_STATUS, 32'h8, 32'hf);
    axi_expect(CSR_COMMITS, 32'd0);
    axi_expect(CSR_EARLY, 32'd0);
    for (int slice = 0; slice < SLICES; slice++) begin
      axi_expect(CSR_SHADOW_READS + 12'(4 * slice), 32'd0);
      axi_expect(CSR_ALLOCATIONS + 12'(4 * slice), 32'd0);
      axi_expect(CSR_FULL_STALLS + 12'(4 * slice), 32'd0);
    end

    // Read and write
    axi_write(CSR_THRESHOLD, 32'd5);
    axi_expect(CSR_THRESHOLD, 32'd5, 32'h7f);
    axi_write(CSR_THRESHOLD, 32'd127);
    axi_expect(CSR_THRESHOLD, 32'd127, 32'h7f);
    axi_write(CSR_SHADOW_BASE, 32'h7fff_ff00);
    axi_expect(CSR_SHADOW_BASE, 32'h7fff_ff00, 32'h7fff_ffff);
    axi_write(CSR_SHADOW_BASE, 32'h2aaa_5555);
    axi_expect(CSR_SHADOW_BASE, 32'h2aaa_5555, 32'h7fff_ffff);
    axi_write(CSR_CTRL, 32'd1);
    axi_expect(CSR_CTRL, 32'd1, 32'h1);
    axi_write(CSR_CTRL, 32'd0);
    axi_expect(CSR_CTRL, 32'd0, 32'h1);
    axi_expect(CSR_THRESHOLD | 12'h003, 32'd127, 32'h7f);
    axi_write(CSR_STATUS, 32'hffff_ffff);
    axi_expect(CSR_STATUS, 32'h8, 32'hf);

    // Unmapped addresses read 0 and take no write
    foreach (unmapped[index]) begin
      axi_write(unmapped[index], 32'hffff_ffff);
      axi_expect(unmapped[index], 32'd0);
    end
    axi_expect(CSR_CTRL, 32'd0, 32'h1);
    axi_expect(CSR_THRESHOLD, 32'd127, 32'h7f);
    axi_expect(CSR_SHADOW_BASE, 32'h2aaa_5555, 32'h7fff_ffff);

    // Counters from traffic, with ENABLE on
    configure(1'b1, 32, BASE_DEFAULT);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index <= slice; index++) begin
        void'(push(index % 2, slice, page_of(20, index), index, 1'b1));
        void'(push(index % 2, slice, page_of(20, index), index, 1'b0));
        void'(push(index % 2, slice, page_of(20, index), index + 1, 1'b0));
      end
    end
    quiesce();
    check_counters();

    // Early commit in slice 6
    for (int index = 0; index <= WAYS; index++) begin
      void'(push(0, 6, page_of(21 + index, 40), 3, 1'b1));
    end
    quiesce();
    tick(600);
    axi_expect(CSR_FULL_STALLS + 12'(4 * 6), 32'd1);
    axi_expect(CSR_EARLY, 32'd1);
    axi_expect(CSR_COMMITS, 32'd1);

    // Host commit
    request_commit();
    wait_commits();
    tick(20);
    axi_expect(CSR_COMMITS, 32'd2);
    axi_expect(CSR_EARLY, 32'd1);
    check_counters();

    // A write clears each counter
    axi_write(CSR_COMMITS, 32'h1234_5678);
    axi_expect(CSR_COMMITS, 32'd0);
    axi_write(CSR_EARLY, 32'h0);
    axi_expect(CSR_EARLY, 32'd0);
    for (int slice = 0; slice < SLICES; slice++) begin
      axi_write(CSR_SHADOW_READS + 12'(4 * slice), 32'hffff_ffff);
      axi_write(CSR_ALLOCATIONS + 12'(4 * slice), 32'h1);
      axi_write(CSR_FULL_STALLS + 12'(4 * slice), 32'h0);
      bench_shadow_reads[slice] = 0;
      bench_allocations[slice] = 0;
    end
    check_counters();
    for (int slice = 0; slice < SLICES; slice++) begin
      axi_expect(CSR_FULL_STALLS + 12'(4 * slice), 32'd0);
    end

    // ENABLE 0 steering and a new SHADOW_BASE for new entries only
    for (int index = 0; index < 4; index++) begin
      void'(push(0, 3, page_of(30, index), 1, 1'b1));
    end
    quiesce();
    axi_write(CSR_CTRL, 32'd0);
    cfg_enable = 1'b0;
    print_config();
    tick(16);
    for (int index = 0; index < 4; index++) begin
      void'(push(0, 3, page_of(30, index), 1, 1'b1));
      void'(push(1, 3, page_of(30, index), 2, 1'b1));
      void'(push(0, 3, page_of(31, index), 2, 1'b1));
    end
    quiesce();
    for (int index = 0; index < 4; index++) begin
      void'(push(0, 3, page_of(30, index), 1, 1'b0));
      void'(push(1, 3, page_of(30, index), 2, 1'b0));
      void'(push(0, 3, page_of(31, index), 2, 1'b0));
    end
    quiesce();
    axi_write(CSR_SHADOW_BASE, {1'b0, BASE_OTHER});
    axi_write(CSR_CTRL, 32'd1);
    cfg_enable = 1'b1;
    cfg_shadow_base = BASE_OTHER;
    print_config();
    tick(16);
    for (int index = 0; index < 4; index++) begin
      void'(push(0, 3, page_of(30, index), 3, 1'b1));
      void'(push(1, 3, page_of(32, index), 3, 1'b1));
    end
    quiesce();
    check_counters();
    request_commit();
    wait_commits();
    axi_read(CSR_STATUS, data);
    if (data[3:0] !== 4'h8) begin
      fail($sformatf("STATUS %h when idle, expected 8", data));
    end
    held_responses();
    distinct_counters();
  endtask

  // Responses held by the master, and accesses back to back
  task automatic held_responses();
    logic [31:0] patterns [4];
    logic [31:0] commits;
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] masks [$];
    patterns[0] = 32'h2aaa_5555;
    patterns[1] = 32'h5555_2aaa;
    patterns[2] = 32'h0000_4000;
    patterns[3] = 32'h7fff_bfff;
    axi_write(CSR_CTRL, 32'd0);
    cfg_enable = 1'b0;
    print_config();
    axi_read(CSR_COMMITS, commits);

    // Every response held for one to three edges
    for (int hold = 1; hold <= 3; hold++) begin
      axi_hold = hold;
      foreach (patterns[index]) begin
        axi_write(CSR_SHADOW_BASE, patterns[index]);
        axi_expect(CSR_SHADOW_BASE, patterns[index], 32'h7fff_ffff);
        axi_write(CSR_THRESHOLD, patterns[index] >> (8 * index));
        axi_expect(CSR_THRESHOLD, patterns[index] >> (8 * index), 32'h7f);
      end
      axi_expect(CSR_STATUS, 32'h8, 32'hf);
      axi_expect(CSR_COMMITS, commits);
      axi_expect(12'h018, 32'd0);
    end
    axi_hold = 0;

    // Back to back, with random holds
    addresses = {CSR_SHADOW_BASE, CSR_THRESHOLD, CSR_SHADOW_BASE, CSR_THRESHOLD, CSR_CTRL};
    values = {32'h1555_4aaa, 32'd17, 32'h6aaa_3555, 32'd99, 32'd0};
    axi_write_series(addresses, values);
    addresses = {CSR_SHADOW_BASE, CSR_THRESHOLD, CSR_CTRL, CSR_STATUS, CSR_SHADOW_BASE, 12'h018,
                 CSR_THRESHOLD, CSR_COMMITS, CSR_SHADOW_BASE, CSR_SHADOW_BASE, CSR_THRESHOLD};
    values = {32'h6aaa_3555, 32'd99, 32'd0, 32'h8, 32'h6aaa_3555, 32'd0,
              32'd99, commits, 32'h6aaa_3555, 32'h6aaa_3555, 32'd99};
    masks = {32'h7fff_ffff, 32'h7f, 32'h1, 32'hf, 32'h7fff_ffff, 32'hffff_ffff,
             32'h7f, 32'hffff_ffff, 32'h7fff_ffff, 32'h7fff_ffff, 32'h7f};
    for (int round = 0; round < 3; round++) begin
      axi_read_series(addresses, values, masks);
    end
    addresses = {CSR_SHADOW_BASE, CSR_SHADOW_BASE, CSR_SHADOW_BASE};
    values = {32'h1555_4aaa, 32'h0000_4000, 32'h7fff_bfff};
    axi_write_series(addresses, values);
    axi_expect(CSR_SHADOW_BASE, 32'h7fff_bfff, 32'h7fff_ffff);
    configure(1'b1, 32, BASE_DEFAULT);
  endtask

  task automatic clear_counters();
    for (int slice = 0; slice < SLICES; slice++) begin
      axi_write(CSR_SHADOW_READS + 12'(4 * slice), 32'd0);
      axi_write(CSR_ALLOCATIONS + 12'(4 * slice), 32'd0);
      axi_write(CSR_FULL_STALLS + 12'(4 * slice), 32'd0);
      bench_shadow_reads[slice] = 0;
      bench_allocations[slice] = 0;
    end
    axi_write(CSR_COMMITS, 32'd0);
    axi_write(CSR_EARLY, 32'd0);
  endtask

  task automatic check_full_stalls(int full_stalls [SLICES]);
    for (int slice = 0; slice < SLICES; slice++) begin
      axi_expect(CSR_FULL_STALLS + 12'(4 * slice), 32'(full_stalls[slice]));
    end
  endtask

  task automatic wait_idle(string where);
    logic [31:0] status;
    status = '1;
    for (int poll = 0; poll < 100 && status[2:0] != 3'b000; poll++) begin
      read_status(status);
      tick(20);
    end
    if (status[2:0] != 3'b000) begin
      fail($sformatf("STATUS %h, sequences still running %s", status, where));
    end
  endtask

  // Counters that differ between slices and between tables. Allocations of slice N are 2 + 8N
  // and its shadow reads 4 + 8(7 - N), so neither table's value hides inside the other's.
  task automatic distinct_counters();
    int          full_stalls [SLICES];
    int          pages [SLICES];
    int          full_slices [3];
    int          target;
    logic [11:0] unmapped [$];
    full_slices[0] = 1;
    full_slices[1] = 4;
    full_slices[2] = 6;
    clear_counters();
    for (int slice = 0; slice < SLICES; slice++) begin
      full_stalls[slice] = 0;
      pages[slice] = 0;
    end

    // One full set at a time, each giving one early sequence
    foreach (full_slices[index]) begin
      for (int way = 0; way <= WAYS; way++) begin
        void'(push(0, full_slices[index], page_of(40 + way, 60 + index), 2, 1'b1));
      end
      quiesce();
      wait_idle("after a full set");
      full_stalls[full_slices[index]]++;
    end

    // Allocations, then shadow reads of the new entries
    for (int slice = 0; slice < SLICES; slice++) begin
      target = 2 + 8 * slice;
      while (bench_allocations[slice] + pages[slice] < target) begin
        void'(push(pages[slice] % 2, slice, page_of(50, 150 + pages[slice]), 7, 1'b1));
        pages[slice]++;
      end
    end
    quiesce();
    for (int slice = 0; slice < SLICES; slice++) begin
      target = 4 + 8 * (7 - slice);
      for (int index = 0; index < target; index++) begin
        void'(push(index % 2, slice, page_of(50, 150 + index % pages[slice]), 7, 1'b0));
      end
    end
    quiesce();
    for (int slice = 0; slice < SLICES; slice++) begin
      $display("INFO slice %0d: %0d shadow reads, %0d allocations, %0d full stalls", slice,
               bench_shadow_reads[slice], bench_allocations[slice], full_stalls[slice]);
    end
    check_counters();
    check_full_stalls(full_stalls);
    axi_expect(CSR_EARLY, 32'd3);
    axi_expect(CSR_COMMITS, 32'd3);

    // Unmapped offsets beside and between the tables read 0 with the counters nonzero
    unmapped = {12'h018, 12'h01c, 12'h020, 12'h03c, 12'h0fc, 12'h120, 12'h13c, 12'h160, 12'h17c,
                12'h1a0, 12'h1c0, 12'h1fc, 12'h500, 12'h540, 12'h580, 12'h900, 12'hffc};
    foreach (unmapped[index]) begin
      axi_expect(unmapped[index], 32'd0);
    end

    // Writes to other registers leave the counters
    axi_write(CSR_CTRL, 32'd1);
    axi_write(CSR_THRESHOLD, 32'd32);
    axi_write(CSR_STATUS, 32'hffff_ffff);
    foreach (unmapped[index]) begin
      axi_write(unmapped[index], 32'hffff_ffff);
    end
    check_counters();
    check_full_stalls(full_stalls);

    // A write clears its own counter alone
    for (int slice = 0; slice < SLICES; slice++) begin
      axi_write(CSR_SHADOW_READS + 12'(4 * slice), 32'hffff_ffff);
      bench_shadow_reads[slice] = 0;
      axi_expect(CSR_SHADOW_READS + 12'(4 * slice), 32'd0);
      axi_expect(CSR_ALLOCATIONS + 12'(4 * slice), 32'(bench_allocations[slice]));
      axi_expect(CSR_FULL_STALLS + 12'(4 * slice), 32'(full_stalls[slice]));
      axi_write(CSR_ALLOCATIONS + 12'(4 * slice), 32'h0000_4000);
      bench_allocations[slice] = 0;
      axi_expect(CSR_ALLOCATIONS + 12'(4 * slice), 32'd0);
      axi_expect(CSR_FULL_STALLS + 12'(4 * slice), 32'(full_stalls[slice]));
      if (slice + 1 < SLICES) begin
        axi_expect(CSR_SHADOW_READS + 12'(4 * (slice + 1)), 32'(bench_shadow_reads[slice + 1]));
        axi_expect(CSR_ALLOCATIONS + 12'(4 * (slice + 1)), 32'(bench_allocations[slice + 1]));
      end
      axi_write(CSR_FULL_STALLS + 12'(4 * slice), 32'd1);
      full_stalls[slice] = 0;
      axi_expect(CSR_FULL_STALLS + 12'(4 * slice), 32'd0);
    end
    axi_expect(CSR_EARLY, 32'd3);
    axi_expect(CSR_COMMITS, 32'd3);
    axi_write(CSR_EARLY, 32'd0);
    axi_expect(CSR_EARLY, 32'd0);
    axi_expect(CSR_COMMITS, 32'd3);
    request_commit();
    wait_commits();
    tick(20);
    axi_expect(CSR_COMMITS, 32'd4);
    axi_expect(CSR_EARLY, 32'd0);
  endtask

  // --------------------------------------------------------------------------
  // Test: random
  // --------------------------------------------------------------------------
  task automatic test_random();
    int          threshold;
    int          pause_left [SLICES];
    int          line_count;
    logic [31:0] early;
    logic [31:0] commits;
    logic [31:0] status;
    threshold = (seed % 2 == 0) ? 3 : 32;
    configure(1'b1, threshold, BASE_DEFAULT);
    marker_percent = 10;
    for (int slice = 0; slice < SLICES; slice++) begin
      jitter_mode(slice);
      pause_left[slice] = 0;
    end
    for (int step = 0; step < 3000; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_queue[lane].size() < 2 && below(100) < 75) begin
          if (below(100) < 70) begin
            line_count = (below(100) < 70) ? 4 : LINES;
            void'(push_random(lane, -1, 40, 10, 2 + 7 * below(2), 1, line_count, 50));
          end else begin
            void'(push_random(lane, -1, 50, 4, 0, 256, LINES, 50));
          end
        end
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (pause_left[slice] > 0) begin
          pause_left[slice]--;
          if (pause_left[slice] == 0) begin
            jitter_mode(slice);
          end
        end else if (below(1000) < 2) begin
          pause_left[slice] = 20 + below(60);
          set_mode(slice, MODE_PAUSED);
        end
      end
      if (commit_pending.size() == 0 && below(1000) < 4) begin
        commit_push++;
      end
      tick();
    end
    all_normal();
    quiesce();
    wait_commits();

    // Sequence counters once no sequence runs or waits
    status = '1;
    for (int poll = 0; poll < 100 && status[2:0] != 3'b000; poll++) begin
      read_status(status);
      tick(20);
    end
    axi_read(CSR_EARLY, early);
    axi_read(CSR_COMMITS, commits);
    $display("INFO random: %0d early sequences, %0d sequences ended", early, commits);
    if (status[2:0] != 3'b000) begin
      fail($sformatf("STATUS %h, sequences still running at the end", status));
    end else if (commits != early + commit_done_total) begin
      fail($sformatf("COMMIT_COUNT %0d differs from %0d early and %0d host sequences", commits, early,
                     commit_done_total));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: steering
  // --------------------------------------------------------------------------
  // Stores that each set a new line bit, two to a page, so that every second store takes an entry.
  // The pages go round 16 sets, so the entries fill every way of each set without filling it
  // within the 120 pairs that the run can take.
  task automatic measure_pairs(int slice, int tag_part, output int percent);
    int count_start;
    int cycle_start;
    int pair;
    int line;
    pair = 0;
    line = 0;
    count_start = 0;
    cycle_start = 0;
    for (int step = 0; step < 64 + 400; step++) begin
      while (lane_queue[0].size() < 4) begin
        void'(push(0, slice, page_of(tag_part + pair / 16, pair % 16), 2 * line + 1, 1'b1));
        line++;
        if (line == 2) begin
          line = 0;
          pair++;
        end
      end
      if (step == 64) begin
        count_start = slice_accepts[slice];
        cycle_start = cycle;
      end
      tick();
    end
    percent = (slice_accepts[slice] - count_start) * 100 / (cycle - cycle_start);
    trim_lane(0);
    quiesce();
  endtask

  task automatic test_steering();
    logic [30:0] bases [3];
    int          sets [4];
    int          lane;
    int          rate;
    logic [30:0] page;
    bases[0] = 31'h2000_0000;
    bases[1] = 31'h2000_1000;
    bases[2] = 31'h7fff_fe80;
    sets[0] = 0;
    sets[1] = 127;
    sets[2] = 128;
    sets[3] = 255;

    // Entries under three bases: bit 12 of the shadow page clear, then set, then carried into
    // from the set and way and wrapped at 2^31. Each base takes the next way of each set.
    for (int round = 0; round < 3; round++) begin
      configure(1'b1, 32, bases[round]);
      for (int slice = 0; slice < SLICES; slice++) begin
        foreach (sets[index]) begin
          lane = (slice + index) % 2;
          page = page_of(90 + round, sets[index]);
          void'(push(lane, slice, page, 5, 1'b1));
          void'(push(lane, slice, page, 5, 1'b0));
          void'(push(lane, slice, page, 9, 1'b1));
          void'(push(lane, slice, page, 10, 1'b1));
          void'(push(lane, slice, page, 10, 1'b0));
          void'(push(lane, slice, page, 9, 1'b0));
          void'(push(lane, slice, page, 6, 1'b0));
          void'(push(lane, slice, page, 6, 1'b1));
          void'(push(lane, slice, page, 6, 1'b0));
        end
      end
      quiesce();

      // Lines of this and every earlier base read back, and stored again
      for (int older = 0; older <= round; older++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          foreach (sets[index]) begin
            lane = (slice + index + older) % 2;
            page = page_of(90 + older, sets[index]);
            void'(push(lane, slice, page, 10, 1'b0));
            void'(push(lane, slice, page, 5, 1'b1));
            void'(push(lane, slice, page, 5, 1'b0));
            void'(push(lane, slice, page, 11, 1'b0));
          end
        end
      end
      quiesce();
    end
    request_commit();
    wait_commits();

    // Store rate with new entries in every slice
    configure(1'b1, 32, BASE_DEFAULT);
    for (int slice = 0; slice < SLICES; slice++) begin
      measure_pairs(slice, 100, rate);
      $display("INFO slice %0d: %0d%% of cycles with a store, two new lines to a page", slice, rate);
      if (rate < 50) begin
        fail($sformatf("slice %0d store rate %0d%% with new entries, below 50%%", slice, rate));
      end
    end
    request_commit();
    wait_commits();
  endtask

  // --------------------------------------------------------------------------
  // Test: pass-through
  // --------------------------------------------------------------------------
  task automatic test_passthrough();
    configure(1'b1, 32, BASE_DEFAULT);
    pt_random = 1'b1;
    for (int step = 0; step < 200; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_queue[lane].size() < 2 && below(100) < 50) begin
          void'(push_random(lane, -1, 60, 2, 0, 8, LINES, 50));
        end
      end
      tick();
    end
    trim_lane(0);
    trim_lane(1);
    core_reset(20);
    tick(30);
    @(posedge csr_clk);
    #(period_ns * 0.5);
    csr_rst_n = 1'b0;
    tick(10);
    @(negedge csr_clk);
    csr_rst_n = 1'b1;
    wait_ready();
    tick(100);
    if (pt_checked < 300) begin
      fail($sformatf("only %0d pass-through words checked", pt_checked));
    end
  endtask

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------
  task automatic end_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1);
    end
  endtask

  task automatic finish_run();
    all_normal();
    quiesce();
    wait_commits();
    tick(64);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (expect_queue[slice].size() != 0) begin
        fail($sformatf("slice %0d: %0d requests gave no command", slice, expect_queue[slice].size()));
      end
    end
    $display("INFO %s: %0d requests, %0d commands, %0d commits checked, %0d pass-through words, %0d cycles",
             test_name, request_total, command_total, commits_checked, pt_checked, cycle);
    end_bench();
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  task automatic run_clock();
    forever begin
      #(half_ns);
      csr_clk = ~csr_clk;
      clk = 1'b1;
      #(half_ns);
      clk = 1'b0;
    end
  endtask

  initial begin
    period_ns = 0.714;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    half_ns = period_ns / 2.0;
    prng_stimulus = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    prng_media = 64'hc2b2_ae3d_27d4_eb4f ^ (64'(seed) << 7);

    cycle = 0;
    error_count = 0;
    in_reset = 1'b0;
    checks_on = 1'b0;
    reset_low_cycles = 0;
    release_cycle = 0;
    ready_rose = 1'b0;
    ready_late_reported = 1'b0;
    reset_count = 0;
    req_seq = 0;
    request_total = 0;
    next_tag = 32'd1;
    commit_push = 0;
    commits_checked = 0;
    commit_done_total = 0;
    commit_accepted_total = 0;
    last_done_cycle = 0;
    short_walk_noted = 1'b0;
    command_total = 0;
    pt_random = 1'b0;
    marker_percent = 0;
    pt_count = 0;
    pt_checked = 0;
    axi_accept_cycle = 0;
    axi_hold = 0;
    axi_reads_open = 0;
    axi_addresses_open = 0;
    axi_data_open = 0;
    axi_read_stalled = 1'b0;
    axi_write_stalled = 1'b0;
    cfg_enable = 1'b0;
    cfg_threshold = THRESHOLD_RESET;
    cfg_shadow_base = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      stall_count[lane] = 0;
      lane_queue[lane].delete();
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_accepts[slice] = 0;
      buffer_size[slice] = MEDIA_CREDITS;
      held[slice] = 0;
      slice_credits[slice] = 0;
      credit_owed[slice] = 0;
      credit_from[slice] = 32'h7fff_ffff;
      consume_mode[slice] = MODE_NORMAL;
      consume_percent[slice] = 100;
      credit_percent[slice] = 100;
      release_budget[slice] = 0;
      credit_cycles[slice] = 0;
      fill_deadline[slice] = 0;
      walk_active[slice] = 1'b0;
      walk_entry[slice] = '0;
      bench_shadow_reads[slice] = 0;
      bench_allocations[slice] = 0;
    end

    clk = 1'b0;
    csr_clk = 1'b0;
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    req_valid = '0;
    req_data[0] = '0;
    req_data[1] = '0;
    commit_req = 1'b0;
    media_credit = '0;
    pt_west_in = '0;
    pt_east_in = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    $display("INFO test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    fork
      run_clock();
    join_none
    fork
      begin
        repeat (WATCHDOG) @(posedge clk);
        fail($sformatf("watchdog: run not finished after %0d cycles", WATCHDOG));
        end_bench();
      end
    join_none

    power_on_reset();
    case (test_name)
      "workload":    test_workload();
      "lanes":       test_lanes();
      "commit":      test_commit();
      "core_reset":  test_core_reset();
      "csr_reset":   test_csr_reset();
      "axi_reset":   test_axi_reset();
      "reset_edge":  test_reset_edge();
      "csr":         test_csr();
      "random":      test_random();
      "steering":    test_steering();
      "passthrough": test_passthrough();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
