diff -ruN a/tb/top_tb.sv b/tb/top_tb.sv
--- a/tb/top_tb.sv
+++ b/tb/top_tb.sv
@@ -24,8 +24,14 @@
   localparam int          DRAIN_LIMIT    = 3000;
   localparam int          WALK_MINIMUM   = 256;
   localparam int          COMMIT_MARGIN  = 64;
+  localparam int          COMMIT_SWEEP   = 14;
+  localparam int          COMMIT_LEAD    = 4;
+  localparam int          EARLY_SWEEP    = 20;
+  localparam int          EARLY_LEAD     = 12;
   localparam logic [30:0] BASE_DEFAULT   = 31'h4000_0000;
   localparam logic [30:0] BASE_OTHER     = 31'h5000_0000;
+  localparam logic [11:0] CSR_COMMIT     = 12'h018;
+  localparam logic [31:0] STATUS_WAITING = 32'h17;
 
   localparam int MODE_NORMAL = 0;
   localparam int MODE_PAUSED = 1;
@@ -163,6 +169,16 @@
   } drain_t;
 
   typedef struct packed {
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [3:0]  strobe;
+    int          taken_cycle;
+    int          taken_seq;
+    int          response_cycle;
+    int          behind_seq;
+  } axi_write_t;
+
+  typedef struct packed {
     logic [30:0] shadow;
     logic [3:0]  way;
     logic [63:0] lines;
@@ -210,6 +226,16 @@
   int           commit_accepted_total;
   int           last_done_cycle;
   bit           short_walk_noted;
+  int           commit_at;
+
+  // Software commits
+  axi_write_t   soft_responses [$];
+  axi_write_t   soft_last;
+  int           soft_count;
+  int           guard_taken_seq;
+  int           guard_behind_seq;
+  bit           soft_open;
+  int           soft_settle_cycle;
 
   // Scoreboard
   request_t     expect_queue [SLICES][$];
@@ -276,6 +302,10 @@
   logic [31:0]  axi_held_rdata;
   logic [1:0]   axi_held_rresp;
   logic [1:0]   axi_held_bresp;
+  axi_write_t   axi_addresses [$];
+  axi_write_t   axi_data [$];
+  axi_write_t   axi_writes_taken [$];
+  bit           axi_response_open;
 
   // --------------------------------------------------------------------------
   // Utilities
@@ -430,17 +460,24 @@
       bench_shadow_reads[slice] = 0;
       bench_allocations[slice] = 0;
     end
-    host_mem.delete();
+
+    // The media controller has carried out every command sent before the reset and keeps its
+    // frames and page map, so each stored line now reads what the media holds at its home page.
+    foreach (host_mem[key]) begin
+      host_mem[key] = line_value(int'(key[39:37]), key[36:6], key[5:0]);
+    end
     store_log.delete();
     tag_key.delete();
     tag_seq.delete();
-    frame_mem.delete();
-    page_map.delete();
     entries.delete();
     way_owner.delete();
     set_dirty.delete();
     commit_pending.delete();
     drain_pending.delete();
+    soft_open = 1'b0;
+    foreach (axi_writes_taken[index]) begin
+      soft_open |= soft_start(axi_writes_taken[index]);
+    end
     cfg_enable = 1'b0;
     cfg_threshold = THRESHOLD_RESET;
     cfg_shadow_base = '0;
@@ -637,6 +674,10 @@
         fail($sformatf("slice %0d WRITE tag %h to page %h sent while its entry is being walked",
                        slice, record.word[RQ_HTAG_LO +: HTAG_W], home));
       end
+      if (record.seq >= guard_behind_seq && entry.created_seq < guard_taken_seq) begin
+        fail($sformatf("slice %0d WRITE tag %h after the COMMIT response joined committing page %h",
+                       slice, record.word[RQ_HTAG_LO +: HTAG_W], home));
+      end
       if (cfg_enable || entry.lines[line]) begin
         if (page != entry.shadow) begin
           fail($sformatf("slice %0d WRITE tag %h of page %h line %0d went to page %h, expected shadow %h",
@@ -699,6 +740,10 @@
     entry = entries[key];
     home = key[30:0];
     count = popcount(entry.lines);
+    if (entry.created_seq >= guard_behind_seq) begin
+      fail($sformatf("slice %0d walks the entry of page %h, made by a store after the COMMIT response",
+                     slice, home));
+    end
     walk_commands[slice].delete();
     if (count <= int'(cfg_threshold)) begin
       for (int line = 0; line < LINES; line++) begin
@@ -859,6 +904,7 @@
   task automatic monitor_step();
     logic [PT_W-1:0] west_expect;
     logic [PT_W-1:0] east_expect;
+    axi_write_t      write;
     cycle++;
     if (csr_clk === 1'b1) begin
       axi_monitor();
@@ -982,6 +1028,15 @@
       end
     end
 
+    // COMMIT writes answered in this cycle, after the words that it accepted
+    while (soft_responses.size() > 0 && soft_responses[0].response_cycle <= cycle) begin
+      write = soft_responses.pop_front();
+      write.behind_seq = req_seq;
+      soft_last = write;
+      soft_count++;
+      $display("TRACE SOFT %0d %0d", write.taken_cycle, write.response_cycle);
+    end
+
     drive_step();
   endtask
 
@@ -1003,7 +1058,7 @@
       commit_req <= 1'b1;
       commit_push--;
     end else begin
-      commit_req <= 1'b0;
+      commit_req <= (cycle + 1 == commit_at);
     end
 
     // Media controllers
@@ -1065,7 +1120,7 @@
   always @(negedge clk) begin
     bit calm;
     calm = rst_n === 1'b1 && ready_rose && outstanding() == 0 && commit_pending.size() == 0
-           && commit_push == 0 && !commit_req && req_valid == '0 && media_valid == '0;
+           && commit_push == 0 && !commit_req && req_valid == '0 && media_valid == '0 && !soft_open;
     for (int slice = 0; slice < SLICES; slice++) begin
       calm &= !walk_active[slice] && slice_credits[slice] == buffer_size[slice];
     end
@@ -1136,13 +1191,15 @@
     end
   endfunction
 
-  // The channels are sampled just before each rising edge of csr_clk. The master tasks drive them
-  // with nonblocking assignments at that edge, which an always block at the edge can already see.
+  // The channels are sampled just before each rising edge of csr_clk, and the write response
+  // before every edge of clk. The master tasks drive them with nonblocking assignments at the edge,
+  // which an always block at the edge can already see.
   always @(negedge clk) begin
+    #(half_ns * 0.9);
     if (csr_clk === 1'b0) begin
-      #(half_ns * 0.9);
       axi_protocol();
     end
+    axi_response_watch();
   end
 
   // The slave's handshake outputs as they stood just before each rising edge of csr_clk. The
@@ -1179,12 +1236,22 @@
 
   // Each response answers one accepted access, and stays unchanged while the master holds it
   function automatic void axi_protocol();
+    axi_write_t write;
+    axi_write_t address;
     if (csr_rst_n !== 1'b1) begin
       axi_reads_open = 0;
       axi_addresses_open = 0;
       axi_data_open = 0;
       axi_read_stalled = 1'b0;
       axi_write_stalled = 1'b0;
+      foreach (axi_writes_taken[index]) begin
+        if (soft_start(axi_writes_taken[index])) begin
+          soft_settle_cycle = cycle + 1;
+        end
+      end
+      axi_addresses.delete();
+      axi_data.delete();
+      axi_writes_taken.delete();
       return;
     end
 
@@ -1213,9 +1280,32 @@
     end
     if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
       axi_addresses_open++;
+      write = '0;
+      write.address = s_axil_awaddr;
+      write.taken_cycle = cycle + 1;
+      axi_addresses.push_back(write);
     end
     if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
       axi_data_open++;
+      write = '0;
+      write.data = s_axil_wdata;
+      write.strobe = s_axil_wstrb;
+      write.taken_cycle = cycle + 1;
+      axi_data.push_back(write);
+    end
+    if (axi_addresses.size() > 0 && axi_data.size() > 0) begin
+      write = axi_data.pop_front();
+      address = axi_addresses.pop_front();
+      write.address = address.address;
+      if (address.taken_cycle > write.taken_cycle) begin
+        write.taken_cycle = address.taken_cycle;
+      end
+      write.taken_seq = req_seq;
+      axi_writes_taken.push_back(write);
+      if (soft_start(write)) begin
+        soft_open = 1'b1;
+        soft_settle_cycle = 32'h7fff_ffff;
+      end
     end
     if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1 && axi_reads_open > 0) begin
       axi_reads_open--;
@@ -1231,6 +1321,32 @@
     axi_held_bresp = s_axil_bresp;
   endfunction
 
+  function automatic bit soft_start(axi_write_t write);
+    return write.address[11:2] == CSR_COMMIT[11:2] && write.strobe[0] && write.data[0];
+  endfunction
+
+  // A write response begins in the first cycle of bvalid and ends at the csr_clk edge that takes
+  // it. The cycle of a COMMIT write with START set goes to its TRACE SOFT line.
+  function automatic void axi_response_watch();
+    axi_write_t write;
+    if (csr_rst_n !== 1'b1) begin
+      axi_response_open = 1'b0;
+      return;
+    end
+    if (!axi_response_open && s_axil_bvalid === 1'b1 && axi_writes_taken.size() > 0) begin
+      axi_response_open = 1'b1;
+      write = axi_writes_taken.pop_front();
+      write.response_cycle = cycle + 1;
+      if (soft_start(write)) begin
+        soft_responses.push_back(write);
+        soft_settle_cycle = cycle + 1;
+      end
+    end
+    if (csr_clk === 1'b0 && s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) begin
+      axi_response_open = 1'b0;
+    end
+  endfunction
+
   // --------------------------------------------------------------------------
   // Stimulus helpers
   // --------------------------------------------------------------------------
@@ -1403,7 +1519,7 @@
     #(period_ns * 0.2);
   endtask
 
-  task automatic axi_write(logic [11:0] address, logic [31:0] data);
+  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
     bit address_pending;
     bit data_pending;
     int waited;
@@ -1415,7 +1531,7 @@
     s_axil_awaddr <= address;
     s_axil_wvalid <= 1'b1;
     s_axil_wdata <= data;
-    s_axil_wstrb <= 4'hf;
+    s_axil_wstrb <= strobe;
     address_pending = 1'b1;
     data_pending = 1'b1;
     waited = 0;
@@ -1512,6 +1628,11 @@
       data = 'x;
       return;
     end
+
+    // A software request stays open until STATUS, read after its response, shows none waiting
+    if (address == CSR_STATUS && axi_accept_cycle > soft_settle_cycle && (data & STATUS_WAITING) == 0) begin
+      soft_open = 1'b0;
+    end
     @(negedge clk);
   endtask
 
@@ -1687,6 +1808,43 @@
     tick();
   endtask
 
+  task automatic read_sequences(output logic [31:0] commits, output logic [31:0] early);
+    axi_read(CSR_COMMITS, commits);
+    axi_read(CSR_EARLY, early);
+  endtask
+
+  // Leaves the next rising edge of clk one of csr_clk
+  task automatic csr_phase();
+    tick();
+    if (csr_clk === 1'b1) begin
+      tick();
+    end
+  endtask
+
+  // Home check of the last COMMIT write's sequence, made once no sequence runs: every line stored
+  // before the slave took the write is home
+  function automatic void soft_home_check();
+    drain_t check;
+    check.seq = soft_last.taken_seq;
+    check.commit_cycle = soft_last.taken_cycle;
+    check.done_cycle = cycle;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      check.credit_base[slice] = 32'(credit_cycles[slice]);
+    end
+    drain_pending.push_back(check);
+  endfunction
+
+  task automatic expect_sequences(logic [31:0] commits, logic [31:0] early, int added, int added_early,
+                                  string where);
+    logic [31:0] commits_now;
+    logic [31:0] early_now;
+    read_sequences(commits_now, early_now);
+    if (commits_now - commits != 32'(added) || early_now - early != 32'(added_early)) begin
+      fail($sformatf("%s: COMMIT_COUNT rose by %0d and EARLY_COUNT by %0d, expected %0d and %0d", where,
+                     commits_now - commits, early_now - early, added, added_early));
+    end
+  endtask
+
   // --------------------------------------------------------------------------
   // Power-on reset
   // --------------------------------------------------------------------------
@@ -2081,6 +2239,287 @@
     for (int pair = 0; pair < SLICES / 2; pair++) begin
       commit_under_streams(2 * pair, 2 * pair + 1, 26 + pair);
     end
+    stores_around_commit();
+    soft_commit_held();
+    commit_request_sweep();
+    early_request_sweep();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Software commit
+  // --------------------------------------------------------------------------
+  // Stores and reads on both lanes around COMMIT writes made while no sequence runs. Every word
+  // accepted before the slave took the write is committed by its sequence, and no word accepted
+  // after its response joins or makes an entry that this sequence walks.
+  task automatic stores_around_commit();
+    logic [31:0] commits;
+    logic [31:0] early;
+    logic [31:0] status;
+    int          first_seq;
+    int          count;
+    for (int round = 0; round < 4; round++) begin
+      wait_idle("before a COMMIT write");
+      read_sequences(commits, early);
+      count = soft_count;
+      first_seq = req_seq;
+      fork
+        begin
+          for (int step = 0; step < 90; step++) begin
+            for (int lane = 0; lane < LANES; lane++) begin
+              if (lane_queue[lane].size() < 2) begin
+                void'(push_random(lane, -1, 70, 3, 16 * round, 16, 8, 80));
+              end
+            end
+            tick();
+          end
+        end
+        begin
+          tick(30 + 5 * round);
+          axi_write(CSR_COMMIT, 32'd1);
+          if (soft_count != count + 1) begin
+            fail("the COMMIT write's response was not seen");
+          end
+          guard_taken_seq = soft_last.taken_seq;
+          guard_behind_seq = soft_last.behind_seq;
+          read_status(status);
+          if (status[0] !== 1'b1 || status[4] !== 1'b0) begin
+            fail($sformatf("STATUS %h after a COMMIT write with no sequence running, expected one running",
+                           status));
+          end
+        end
+      join
+      quiesce();
+      wait_idle("after a COMMIT write");
+      guard_behind_seq = 32'h7fff_ffff;
+      soft_home_check();
+      wait_commits();
+      $display("INFO COMMIT write taken at cycle %0d, answered at %0d: %0d words before, %0d after",
+               soft_last.taken_cycle, soft_last.response_cycle, soft_last.taken_seq - first_seq,
+               req_seq - soft_last.behind_seq);
+      if (soft_last.taken_seq == first_seq || req_seq == soft_last.behind_seq) begin
+        fail("the stores did not surround the COMMIT write");
+      end
+      expect_sequences(commits, early, 1, 0, "a COMMIT write alone");
+    end
+  endtask
+
+  // COMMIT writes held behind a host sequence and behind an early sequence, and held together with
+  // commit_req and cmt_early. Slice 6 keeps each first sequence running.
+  task automatic soft_commit_held();
+    logic [31:0] commits;
+    logic [31:0] early;
+    logic [31:0] status;
+    int          dones;
+    int          steps;
+
+    // Behind a host sequence, a second write adding nothing
+    load_slice(6, 80, 4, 10);
+    set_mode(6, MODE_PAUSED);
+    read_sequences(commits, early);
+    dones = commit_done_total;
+    request_commit();
+    tick(20);
+    axi_write(CSR_COMMIT, 32'd1);
+    read_status(status);
+    if (status[0] !== 1'b1 || status[4] !== 1'b1 || status[1] !== 1'b0) begin
+      fail($sformatf("STATUS %h after a COMMIT write during a host sequence, expected it held", status));
+    end
+    axi_write(CSR_COMMIT, 32'd1);
+    axi_expect(CSR_STATUS, 32'h19, 32'h1f);
+    tick(40);
+    set_mode(6, MODE_NORMAL);
+    wait_commits();
+    wait_idle("after a COMMIT write held behind a host sequence");
+    expect_sequences(commits, early, 2, 0, "a COMMIT write held behind a host sequence");
+    if (commit_done_total != dones + 1) begin
+      fail($sformatf("%0d commit_done for one commit_req and a held COMMIT write",
+                     commit_done_total - dones));
+    end
+
+    // Behind an early sequence of slice 2
+    load_slice(6, 81, 4, 10);
+    set_mode(6, MODE_PAUSED);
+    read_sequences(commits, early);
+    for (int index = 0; index <= WAYS; index++) begin
+      void'(push(0, 2, page_of(84 + index, 9), index, 1'b1));
+    end
+    quiesce();
+    steps = 0;
+    status = '0;
+    while (status[0] !== 1'b1 && steps < 10) begin
+      read_status(status);
+      steps++;
+    end
+    axi_write(CSR_COMMIT, 32'd1);
+    read_status(status);
+    if (status[0] !== 1'b1 || status[4] !== 1'b1 || status[2] !== 1'b0) begin
+      fail($sformatf("STATUS %h after a COMMIT write during an early sequence, expected it held", status));
+    end
+    set_mode(6, MODE_NORMAL);
+    wait_idle("after a COMMIT write held behind an early sequence");
+    expect_sequences(commits, early, 2, 1, "a COMMIT write held behind an early sequence");
+
+    // Held together with a second commit_req and a cmt_early of slice 2
+    load_slice(6, 82, 4, 10);
+    set_mode(6, MODE_PAUSED);
+    read_sequences(commits, early);
+    dones = commit_done_total;
+    request_commit();
+    tick(20);
+    axi_write(CSR_COMMIT, 32'd1);
+    request_commit();
+    for (int index = 0; index <= WAYS; index++) begin
+      void'(push(0, 2, page_of(84 + index, 10), index, 1'b1));
+    end
+    quiesce();
+    read_status(status);
+    if ((status & STATUS_WAITING) !== STATUS_WAITING) begin
+      fail($sformatf("STATUS %h with software, host and early requests held, expected bits 4, 2, 1 and 0",
+                     status));
+    end
+    set_mode(6, MODE_NORMAL);
+    wait_commits();
+    wait_idle("after requests held together");
+    expect_sequences(commits, early, 2, 0, "software, host and early requests held together");
+    if (commit_done_total != dones + 2) begin
+      fail($sformatf("%0d commit_done for two commit_req", commit_done_total - dones));
+    end
+  endtask
+
+  // commit_req swept over the cycles around a COMMIT write, slice 6 holding the first sequence
+  // open. An earlier commit_req holds the software request, a later one is held itself, and one
+  // in the cycle of the register file's access, which lies between the slave's taking the write
+  // and its response, starts a single sequence with it.
+  task automatic commit_request_sweep();
+    logic [31:0] commits;
+    logic [31:0] early;
+    logic [31:0] commits_after;
+    logic [31:0] early_after;
+    logic [31:0] status;
+    logic [2:0]  held;
+    string       order;
+    int          phase;
+    int          start;
+    int          dones;
+    int          added;
+    int          joined;
+    phase = 0;
+    joined = 0;
+    read_sequences(commits, early);
+    for (int step = 0; step < COMMIT_SWEEP; step++) begin
+      load_slice(6, 110 + step, 3, 10);
+      set_mode(6, MODE_PAUSED);
+      dones = commit_done_total;
+      csr_phase();
+      start = cycle;
+      commit_at = start + 2 + step;
+      tick(COMMIT_LEAD);
+      axi_write(CSR_COMMIT, 32'd1);
+      while (cycle < commit_at + 4) begin
+        tick();
+      end
+      commit_at = -1;
+      read_status(status);
+      if (commit_done_total != dones) begin
+        fail("commit_done while slice 6 holds the first sequence open");
+      end
+      set_mode(6, MODE_NORMAL);
+      wait_commits();
+      wait_idle("after commit_req and a COMMIT write");
+      read_sequences(commits_after, early_after);
+      added = int'(commits_after - commits);
+
+      // Software request held, neither held, or commit_req held, in this order along the sweep
+      held = {status[0], status[4], status[1]};
+      if (held === 3'b110 && added == 2 && phase == 0) begin
+        order = "commit_req first";
+      end else if (held === 3'b100 && added == 1 && phase < 2) begin
+        order = "joined";
+        phase = 1;
+        joined++;
+      end else if (held === 3'b101 && added == 2 && phase > 0) begin
+        order = "software first";
+        phase = 2;
+      end else begin
+        order = "out of order";
+        fail($sformatf("commit_req %0d cycles after the COMMIT write was taken: STATUS %h, %0d sequences",
+                       start + 2 + step - soft_last.taken_cycle, status, added));
+      end
+      $display("INFO commit_req %0d cycles after the COMMIT write was taken (answered at %0d): %s",
+               start + 2 + step - soft_last.taken_cycle, soft_last.response_cycle - soft_last.taken_cycle,
+               order);
+      if (early_after != early || commit_done_total != dones + 1) begin
+        fail($sformatf("commit_req and a COMMIT write gave %0d early sequences and %0d commit_done",
+                       early_after - early, commit_done_total - dones));
+      end
+      commits = commits_after;
+      early = early_after;
+    end
+    if (joined != 1 || phase != 2) begin
+      fail($sformatf("the commit_req sweep joined the COMMIT write %0d times and ended in phase %0d",
+                     joined, phase));
+    end
+  endtask
+
+  // The store that overfills a set of slice 3 swept over the cycles around a COMMIT write. A
+  // cmt_early that joins the software request starts no early sequence, and neither does a store
+  // that finds the walk running. Otherwise the request that came second is held, and one of the two
+  // sequences is early. A single sequence before a double one can only be a joined cmt_early.
+  task automatic early_request_sweep();
+    logic [31:0] commits;
+    logic [31:0] early;
+    logic [31:0] commits_after;
+    logic [31:0] early_after;
+    logic [31:0] tag;
+    int          added;
+    int          added_early;
+    bit          single_seen;
+    bit          joined_seen;
+    single_seen = 1'b0;
+    joined_seen = 1'b0;
+    read_sequences(commits, early);
+    for (int step = 0; step < EARLY_SWEEP; step++) begin
+      for (int way = 0; way < WAYS; way++) begin
+        void'(push(way % 2, 3, page_of(90 + way, 200 + step), 1, 1'b1));
+      end
+      quiesce();
+      csr_phase();
+      fork
+        begin
+          tick(EARLY_LEAD);
+          axi_write(CSR_COMMIT, 32'd1);
+        end
+        begin
+          tick(step);
+          tag = push(0, 3, page_of(90 + WAYS, 200 + step), 1, 1'b1);
+        end
+      join
+      quiesce();
+      wait_idle("after a full set and a COMMIT write");
+      read_sequences(commits_after, early_after);
+      added = int'(commits_after - commits);
+      added_early = int'(early_after - early);
+      $display("INFO full-set store %0d cycles after the COMMIT write was taken: %0d sequences, %0d early",
+               accept_cycle_of[tag] - soft_last.taken_cycle, added, added_early);
+      if (added == 1 && added_early == 0) begin
+        single_seen = 1'b1;
+      end else if (added == 2 && added_early == 1) begin
+        joined_seen |= single_seen;
+      end else begin
+        fail($sformatf("a full set and a COMMIT write gave %0d sequences and %0d early ones", added,
+                       added_early));
+      end
+
+      // Two host commits close each step. The trace check keeps the markers of sequences without
+      // commit_done possible until the second commit_done after them, and cannot place many.
+      request_commit();
+      request_commit();
+      wait_commits();
+      read_sequences(commits, early);
+    end
+    if (!joined_seen) begin
+      fail("no cmt_early of the sweep joined the COMMIT write's sequence");
+    end
   endtask
 
   // Entries on both sides of a threshold of 3 in four ways of every slice: 4 set lines swap,
@@ -2188,6 +2627,7 @@
   task automatic test_core_reset();
     logic [31:0] status;
     logic [31:0] first_tag;
+    soft_commit_core_reset();
     configure(1'b1, 32, BASE_DEFAULT);
     load_slice(6, 19, 4, 10);
     for (int slice = 0; slice < SLICES; slice++) begin
@@ -2260,6 +2700,109 @@
     wait_commits();
   endtask
 
+  // Core resets with a COMMIT write's sequence running and with one held. The reset stops the
+  // sequence and drops the held request. The bench's media keeps the commands sent before the
+  // reset, so every stored line must then read what those commands left at its home page.
+  task automatic soft_commit_core_reset();
+    logic [31:0] status;
+    logic [31:0] stored [logic [39:0]];
+    int          waited;
+    int          committed;
+    int          left;
+    configure(1'b1, 32, BASE_DEFAULT);
+
+    // Three entries of 10 lines in every slice, and in slice 6 before them an entry of 48 lines,
+    // whose walk sends 16 COPY commands before its SWAP
+    for (int slice = 0; slice < SLICES; slice++) begin
+      for (int index = 0; index < 30; index++) begin
+        void'(push(index % 2, slice, page_of(23, 40 + index / 10), index % 10, 1'b1));
+      end
+    end
+    for (int line = 0; line < 48; line++) begin
+      void'(push(line % 2, 6, page_of(23, 39), line, 1'b1));
+    end
+    quiesce();
+    tick(40);
+    stored = host_mem;
+
+    // Sequence running, slice 6 out of credits inside its first walk
+    set_mode(6, MODE_PAUSED);
+    axi_write(CSR_COMMIT, 32'd1);
+    waited = 0;
+    while (waited < 2000
+           && !(walk_active[6] && walk_commands[6].size() == 1 && walks_left_outside(6) == 0)) begin
+      tick();
+      waited++;
+    end
+    if (waited >= 2000) begin
+      fail("slice 6 did not stop before the SWAP of its first entry with the other walks ended");
+    end
+    read_status(status);
+    if (status[0] !== 1'b1) begin
+      fail($sformatf("STATUS %h before the core reset, expected the COMMIT write's sequence running",
+                     status));
+    end
+    core_reset(20);
+    set_mode(6, MODE_NORMAL);
+    tick(8);
+    axi_expect(CSR_STATUS, 32'd0, 32'h1f);
+    wait_ready();
+    wait_idle("after a core reset that stopped a sequence");
+    axi_expect(CSR_COMMITS, 32'd0);
+    axi_expect(CSR_EARLY, 32'd0);
+
+    // Read back every stored line
+    committed = 0;
+    left = 0;
+    foreach (stored[key]) begin
+      if (host_mem[key] == stored[key]) begin
+        committed++;
+      end else begin
+        left++;
+      end
+      void'(push(committed % 2, int'(key[39:37]), key[36:6], int'(key[5:0]), 1'b0));
+    end
+    quiesce();
+    $display("INFO core reset in a sequence: %0d stored lines read back home, %0d left in shadow pages",
+             committed, left);
+    if (committed != 30 * (SLICES - 1) || left != 48 + 30) begin
+      fail($sformatf("%0d lines committed and %0d left by the stopped sequence, expected %0d and %0d",
+                     committed, left, 30 * (SLICES - 1), 48 + 30));
+    end
+
+    // Request held behind a host sequence
+    configure(1'b1, 32, BASE_DEFAULT);
+    load_slice(6, 24, 4, 10);
+    set_mode(6, MODE_PAUSED);
+    request_commit();
+    tick(20);
+    axi_write(CSR_COMMIT, 32'd1);
+    read_status(status);
+    if (status[0] !== 1'b1 || status[4] !== 1'b1) begin
+      fail($sformatf("STATUS %h before the core reset, expected a held COMMIT write", status));
+    end
+    core_reset(20);
+    set_mode(6, MODE_NORMAL);
+    tick(8);
+    axi_expect(CSR_STATUS, 32'd0, 32'h1f);
+    wait_ready();
+    tick(100);
+    wait_idle("after a core reset that dropped a held COMMIT write");
+    axi_expect(CSR_COMMITS, 32'd0);
+    axi_expect(CSR_EARLY, 32'd0);
+  endtask
+
+  function automatic int walks_left_outside(int slice);
+    int total;
+    total = 0;
+    foreach (entries[key]) begin
+      if (int'(key[33:31]) != slice) begin
+        total++;
+      end
+    end
+    return total;
+  endfunction
+
   // --------------------------------------------------------------------------
   // Test: CSR reset
   // --------------------------------------------------------------------------
@@ -2335,21 +2878,198 @@
     quiesce();
     wait_commits();
     axi_expect(CSR_COMMITS, 32'd2);
+    commit_write_csr_reset();
+  endtask
+
+  // COMMIT write offered at the next csr_clk edge. Returns the edge, counted from there, at which
+  // the slave took both address and data.
+  task automatic offered_commit_write(output int edge_taken);
+    bit address_pending;
+    bit data_pending;
+    int waited;
+    @(posedge csr_clk);
+    past_edge();
+    s_axil_awvalid <= 1'b1;
+    s_axil_awaddr <= CSR_COMMIT;
+    s_axil_wvalid <= 1'b1;
+    s_axil_wdata <= 32'd1;
+    s_axil_wstrb <= 4'hf;
+    address_pending = 1'b1;
+    data_pending = 1'b1;
+    edge_taken = 0;
+    while ((address_pending || data_pending) && edge_taken < AXI_LIMIT) begin
+      @(posedge csr_clk);
+      past_edge();
+      edge_taken++;
+      if (address_pending && seen_awready === 1'b1) begin
+        address_pending = 1'b0;
+        s_axil_awvalid <= 1'b0;
+      end
+      if (data_pending && seen_wready === 1'b1) begin
+        data_pending = 1'b0;
+        s_axil_wvalid <= 1'b0;
+      end
+    end
+    if (address_pending || data_pending) begin
+      fail("offered COMMIT write not taken");
+    end
+  endtask
+
+  // COMMIT writes cut by a CSR reset 0 to 5 csr_clk edges after the slave took them. The reset
+  // cancels a write not yet passed to the register file, so a later cut never starts fewer
+  // sequences than an earlier one, and a write answered before the cut has started one. No live
+  // entry is left, so that a sequence without a response cycle walks nothing.
+  task automatic commit_write_csr_reset();
+    logic [31:0] commits;
+    logic [31:0] early;
+    logic [31:0] commits_after;
+    logic [31:0] early_after;
+    bit          answered;
+    bit          reset_started;
+    string       when;
+    int          edge_taken;
+    int          made;
+    int          made_before;
+    int          count;
+    request_commit();
+    wait_commits();
+    read_sequences(commits, early);
+    made_before = 0;
+    for (int delay = 0; delay < 6; delay++) begin
+      offered_commit_write(edge_taken);
+      answered = 1'b0;
+      reset_started = 1'b0;
+      fork
+        begin
+          repeat (delay) @(posedge csr_clk);
+          #(period_ns * 0.5);
+          reset_started = 1'b1;
+          csr_rst_n = 1'b0;
+          repeat (4) @(posedge csr_clk);
+          @(negedge csr_clk);
+          csr_rst_n = 1'b1;
+        end
+        begin
+          while (!reset_started) begin
+            @(posedge csr_clk);
+            #(period_ns * 0.1);
+            answered |= (s_axil_bvalid === 1'b1) && !reset_started;
+          end
+        end
+      join
+      tick(10);
+      wait_idle("after a COMMIT write cut by a CSR reset");
+      read_sequences(commits_after, early_after);
+      made = int'(commits_after - commits);
+      when = answered ? "answered" : "not answered";
+      $display("INFO COMMIT write cut by a CSR reset %0d csr_clk edges after it was taken, %s: %0d sequences",
+               delay, when, made);
+      if (made < made_before || made > 1 || (answered && made != 1) || early_after != early) begin
+        fail($sformatf("%0d sequences and %0d early after a COMMIT write cut %0d csr_clk edges after it",
+                       made, early_after - early, delay));
+      end
+      made_before = made;
+      commits = commits_after;
+      early = early_after;
+    end
+
+    // COMMIT write offered in the first cycle after a CSR reset
+    @(posedge csr_clk);
+    #(period_ns * 0.5);
+    csr_rst_n = 1'b0;
+    repeat (4) @(posedge csr_clk);
+    @(negedge csr_clk);
+    csr_rst_n = 1'b1;
+    count = soft_count;
+    offered_commit_write(edge_taken);
+    $display("INFO COMMIT write taken at csr_clk edge %0d after csr_rst_n rose", edge_taken + 1);
+    if (edge_taken + 1 > 4) begin
+      fail($sformatf("COMMIT write taken only at csr_clk edge %0d after its reset", edge_taken + 1));
+    end
+    tick(20);
+    if (soft_count != count + 1) begin
+      fail("no response to the COMMIT write offered after the CSR reset");
+    end
+    wait_idle("after a COMMIT write in the first cycle after a CSR reset");
+    expect_sequences(commits, early, 1, 0, "a COMMIT write in the first cycle after a CSR reset");
   endtask
 
   // --------------------------------------------------------------------------
   // Test: AXI4-Lite during a core reset
   // --------------------------------------------------------------------------
+  // Write taken by the slave 0 to 11 cycles before rst_n falls, with the response watched up to
+  // the reset. A write may be answered until the slave sees the reset, two or three csr_clk cycles
+  // after rst_n falls, and counts as answered before the reset then. None is answered later.
+  task automatic write_before_reset(logic [11:0] address, logic [31:0] data, int delay,
+                                    output bit answered_early);
+    bit address_pending;
+    bit data_pending;
+    bit response_seen;
+    bit reset_started;
+    int waited;
+    @(posedge csr_clk);
+    past_edge();
+    s_axil_awvalid <= 1'b1;
+    s_axil_awaddr <= address;
+    s_axil_wvalid <= 1'b1;
+    s_axil_wdata <= data;
+    s_axil_wstrb <= 4'hf;
+    address_pending = 1'b1;
+    data_pending = 1'b1;
+    waited = 0;
+    while ((address_pending || data_pending) && waited < AXI_LIMIT) begin
+      @(posedge csr_clk);
+      past_edge();
+      if (address_pending && seen_awready === 1'b1) begin
+        address_pending = 1'b0;
+        s_axil_awvalid <= 1'b0;
+      end
+      if (data_pending && seen_wready === 1'b1) begin
+        data_pending = 1'b0;
+        s_axil_wvalid <= 1'b0;
+      end
+      waited++;
+    end
+    response_seen = 1'b0;
+    answered_early = 1'b0;
+    reset_started = 1'b0;
+    fork
+      begin
+        repeat (delay) @(posedge clk);
+        #(period_ns * 0.25);
+        reset_started = 1'b1;
+        rst_n = 1'b0;
+        tick(12);
+        release_core_reset();
+      end
+      begin
+        waited = 0;
+        do begin
+          @(posedge csr_clk);
+          // Sample after the edge, so a response raised on it is seen before a reset that follows
+          #(period_ns * 0.1);
+          waited++;
+          if (s_axil_bvalid === 1'b1) begin
+            response_seen = 1'b1;
+            answered_early = !reset_started || rst_n !== 1'b1;
+            if (slave_sees_core_reset()) begin
+              fail("write response after the slave saw the core reset");
+            end
+          end
+        end while (!response_seen && waited < AXI_LIMIT);
+        if (!response_seen) begin
+          fail("the write accepted before the core reset got no response");
+        end
+      end
+    join
+  endtask
+
   task automatic test_axi_reset();
-    bit          address_pending;
-    bit          data_pending;
-    bit          response_seen;
     bit          answered_early;
-    bit          reset_started;
     string       when;
-    int          waited;
     int          release_time;
     logic [31:0] data;
+    logic [31:0] status;
     logic [31:0] expected_threshold;
     configure(1'b1, 32, BASE_DEFAULT);
     for (int index = 0; index < 40; index++) begin
@@ -2357,68 +3077,13 @@
     end
     quiesce();
 
-    // Writes accepted 0 to 11 cycles before rst_n falls. A write answered before the slave sees the
-    // reset is undone by it, also where the answer comes in the two or three csr_clk cycles after
-    // rst_n falls. With no delay the reset comes before any clk edge could have taken the write, so
-    // it must land after the reset or be answered before the slave sees it. With a longer delay it
-    // may have landed before the reset and been lost, so either value is accepted then. No write is
-    // answered once the slave sees the reset.
+    // Writes to SWAP_THRESHOLD. A write answered before the slave sees the reset is undone by it,
+    // also where the answer comes in the two or three csr_clk cycles after rst_n falls. With no
+    // delay the reset comes before any clk edge could have taken the write, so it must land after
+    // the reset or be answered before the slave sees it. With a longer delay it may have landed
+    // before the reset and been lost, so either value is accepted then.
     for (int delay = 0; delay < 12; delay++) begin
-      @(posedge csr_clk);
-      past_edge();
-      s_axil_awvalid <= 1'b1;
-      s_axil_awaddr <= CSR_THRESHOLD;
-      s_axil_wvalid <= 1'b1;
-      s_axil_wdata <= 32'(70 + delay);
-      s_axil_wstrb <= 4'hf;
-      address_pending = 1'b1;
-      data_pending = 1'b1;
-      waited = 0;
-      while ((address_pending || data_pending) && waited < AXI_LIMIT) begin
-        @(posedge csr_clk);
-        past_edge();
-        if (address_pending && seen_awready === 1'b1) begin
-          address_pending = 1'b0;
-          s_axil_awvalid <= 1'b0;
-        end
-        if (data_pending && seen_wready === 1'b1) begin
-          data_pending = 1'b0;
-          s_axil_wvalid <= 1'b0;
-        end
-        waited++;
-      end
-      response_seen = 1'b0;
-      answered_early = 1'b0;
-      reset_started = 1'b0;
-      fork
-        begin
-          repeat (delay) @(posedge clk);
-          #(period_ns * 0.25);
-          reset_started = 1'b1;
-          rst_n = 1'b0;
-          tick(12);
-          release_core_reset();
-        end
-        begin
-          waited = 0;
-          do begin
-            @(posedge csr_clk);
-            // Sample after the edge, so a response raised on it is seen before a reset that follows
-            #(period_ns * 0.1);
-            waited++;
-            if (s_axil_bvalid === 1'b1) begin
-              response_seen = 1'b1;
-              answered_early = !reset_started || rst_n !== 1'b1;
-              if (slave_sees_core_reset()) begin
-                fail("write response after the slave saw the core reset");
-              end
-            end
-          end while (!response_seen && waited < AXI_LIMIT);
-          if (!response_seen) begin
-            fail("the write accepted before the core reset got no response");
-          end
-        end
-      join
+      write_before_reset(CSR_THRESHOLD, 32'(70 + delay), delay, answered_early);
       tick(8);
       expected_threshold = answered_early ? 32'(THRESHOLD_RESET) : 32'(70 + delay);
       when = answered_early ? "before" : "after";
@@ -2435,6 +3100,30 @@
       axi_expect(CSR_CTRL, 32'd0, 32'h1);
     end
 
+    // Writes to COMMIT. One answered before the reset loses its request. One not answered is made
+    // again after the reset, even where it had started a sequence, and that sequence runs during
+    // the SRAM clear and is counted.
+    for (int delay = 0; delay < 12; delay++) begin
+      write_before_reset(CSR_COMMIT, 32'd1, delay, answered_early);
+      tick(8);
+      read_status(status);
+      when = answered_early ? "before" : "after";
+      $display("INFO COMMIT write %0d cycles before the core reset answered %s it, STATUS %h in the clear",
+               delay, when, status);
+      if (status[0] !== !answered_early || (status & 32'h1e) != 0) begin
+        fail($sformatf("STATUS %h during the clear after a COMMIT write answered %s the core reset",
+                       status, when));
+      end
+      wait_ready();
+      wait_idle("after a COMMIT write around a core reset");
+      axi_read(CSR_COMMITS, data);
+      if (data !== 32'(!answered_early)) begin
+        fail($sformatf("COMMIT_COUNT %0d after a COMMIT write answered %s the core reset, expected %0d",
+                       data, when, !answered_early));
+      end
+      axi_expect(CSR_EARLY, 32'd0);
+    end
+
     // Read attempted during a second core reset
     wait_ready();
     assert_core_reset(0.6);
@@ -2510,6 +3199,7 @@
       wait_ready();
       tick(4);
     end
+    commit_after_core_reset();
 
     // CSR reset with a read address offered
     @(posedge csr_clk);
@@ -2540,6 +3230,40 @@
     quiesce();
   endtask
 
+  // COMMIT write offered during a core reset, taken in the first cycle that the slave can take it.
+  // Its sequence runs during the SRAM clear and is counted.
+  task automatic commit_after_core_reset();
+    logic [31:0] status;
+    int          edge_taken;
+    int          count;
+    count = soft_count;
+    assert_core_reset(0.4);
+    tick(4);
+    fork
+      offered_commit_write(edge_taken);
+      begin
+        tick(12);
+        release_core_reset();
+      end
+    join
+    tick(12);
+    $display("INFO COMMIT write taken %0d cycles after rst_n rose", soft_last.taken_cycle - release_cycle);
+    if (soft_count != count + 1 || soft_last.taken_cycle < release_cycle) begin
+      fail("the COMMIT write offered through the core reset got no response after it");
+    end else if (soft_last.taken_cycle - release_cycle > 8) begin
+      fail($sformatf("COMMIT write taken only %0d cycles after rst_n rose",
+                     soft_last.taken_cycle - release_cycle));
+    end
+    read_status(status);
+    if (status[0] !== 1'b1 || (status & 32'h1e) != 0) begin
+      fail($sformatf("STATUS %h during the clear, expected the COMMIT write's sequence running", status));
+    end
+    wait_ready();
+    wait_idle("after a COMMIT write in the first cycle after a core reset");
+    axi_expect(CSR_COMMITS, 32'd1);
+    axi_expect(CSR_EARLY, 32'd0);
+  endtask
+
   // --------------------------------------------------------------------------
   // Test: registers
   // --------------------------------------------------------------------------
@@ -2553,7 +3277,7 @@
   task automatic test_csr();
     logic [11:0] unmapped [6];
     logic [31:0] data;
-    unmapped[0] = 12'h018;
+    unmapped[0] = 12'h01c;
     unmapped[1] = 12'h0fc;
     unmapped[2] = 12'h120;
     unmapped[3] = 12'h1a0;
@@ -2564,9 +3288,10 @@
     axi_expect(CSR_CTRL, 32'd0, 32'h1);
     axi_expect(CSR_THRESHOLD, 32'(THRESHOLD_RESET), 32'h7f);
     axi_expect(CSR_SHADOW_BASE, 32'd0, 32'h7fff_ffff);
-    axi_expect(CSR_STATUS, 32'h8, 32'hf);
+    axi_expect(CSR_STATUS, 32'h8, 32'h1f);
     axi_expect(CSR_COMMITS, 32'd0);
     axi_expect(CSR_EARLY, 32'd0);
+    axi_expect(CSR_COMMIT, 32'd0);
     for (int slice = 0; slice < SLICES; slice++) begin
       axi_expect(CSR_SHADOW_READS + 12'(4 * slice), 32'd0);
       axi_expect(CSR_ALLOCATIONS + 12'(4 * slice), 32'd0);
@@ -2588,7 +3313,7 @@
     axi_expect(CSR_CTRL, 32'd0, 32'h1);
     axi_expect(CSR_THRESHOLD | 12'h003, 32'd127, 32'h7f);
     axi_write(CSR_STATUS, 32'hffff_ffff);
-    axi_expect(CSR_STATUS, 32'h8, 32'hf);
+    axi_expect(CSR_STATUS, 32'h8, 32'h1f);
 
     // Unmapped addresses read 0 and take no write
     foreach (unmapped[index]) begin
@@ -2628,6 +3353,7 @@
     axi_expect(CSR_COMMITS, 32'd2);
     axi_expect(CSR_EARLY, 32'd1);
     check_counters();
+    commit_register();
 
     // A write clears each counter
     axi_write(CSR_COMMITS, 32'h1234_5678);
@@ -2689,6 +3415,39 @@
     distinct_counters();
   endtask
 
+  // Only a COMMIT write with START set and byte 0 enabled starts a sequence, and COMMIT reads 0
+  task automatic commit_register();
+    logic [31:0] values [4];
+    logic [3:0]  strobes [4];
+    values = '{32'hffff_fffe, 32'hffff_ffff, 32'hffff_ffff, 32'h0000_0000};
+    strobes = '{4'hf, 4'he, 4'h0, 4'hf};
+    foreach (values[index]) begin
+      axi_write(CSR_COMMIT, values[index], strobes[index]);
+      axi_expect(CSR_STATUS, 32'h8, 32'h1f);
+      axi_expect(CSR_COMMIT, 32'd0);
+    end
+    tick(40);
+    axi_expect(CSR_COMMITS, 32'd2);
+
+    // START with byte 0 alone, with every byte, and at an offset with bits 1:0 set
+    axi_write(CSR_COMMIT, 32'h8000_0001, 4'h1);
+    axi_expect(CSR_COMMIT, 32'd0);
+    wait_idle("after a COMMIT write");
+    axi_expect(CSR_COMMITS, 32'd3);
+    axi_write(CSR_COMMIT, 32'hffff_ffff);
+    wait_idle("after a COMMIT write");
+    axi_expect(CSR_COMMITS, 32'd4);
+    axi_write(CSR_COMMIT | 12'h003, 32'd1);
+    wait_idle("after a COMMIT write");
+    axi_expect(CSR_COMMITS, 32'd5);
+    axi_expect(CSR_EARLY, 32'd1);
+    axi_expect(CSR_STATUS, 32'h8, 32'h1f);
+
+    // A host commit after the software ones lets the trace check retire their markers
+    request_commit();
+    wait_commits();
+  endtask
+
   // Responses held by the master, and accesses back to back
   task automatic held_responses();
     logic [31:0] patterns [4];
@@ -2714,9 +3473,9 @@
         axi_write(CSR_THRESHOLD, patterns[index] >> (8 * index));
         axi_expect(CSR_THRESHOLD, patterns[index] >> (8 * index), 32'h7f);
       end
-      axi_expect(CSR_STATUS, 32'h8, 32'hf);
+      axi_expect(CSR_STATUS, 32'h8, 32'h1f);
       axi_expect(CSR_COMMITS, commits);
-      axi_expect(12'h018, 32'd0);
+      axi_expect(CSR_COMMIT, 32'd0);
     end
     axi_hold = 0;
 
@@ -2724,7 +3483,7 @@
     addresses = {CSR_SHADOW_BASE, CSR_THRESHOLD, CSR_SHADOW_BASE, CSR_THRESHOLD, CSR_CTRL};
     values = {32'h1555_4aaa, 32'd17, 32'h6aaa_3555, 32'd99, 32'd0};
     axi_write_series(addresses, values);
-    addresses = {CSR_SHADOW_BASE, CSR_THRESHOLD, CSR_CTRL, CSR_STATUS, CSR_SHADOW_BASE, 12'h018,
+    addresses = {CSR_SHADOW_BASE, CSR_THRESHOLD, CSR_CTRL, CSR_STATUS, CSR_SHADOW_BASE, CSR_COMMIT,
                  CSR_THRESHOLD, CSR_COMMITS, CSR_SHADOW_BASE, CSR_SHADOW_BASE, CSR_THRESHOLD};
     values = {32'h6aaa_3555, 32'd99, 32'd0, 32'h8, 32'h6aaa_3555, 32'd0,
               32'd99, commits, 32'h6aaa_3555, 32'h6aaa_3555, 32'd99};
@@ -2761,11 +3520,11 @@
   task automatic wait_idle(string where);
     logic [31:0] status;
     status = '1;
-    for (int poll = 0; poll < 100 && status[2:0] != 3'b000; poll++) begin
+    for (int poll = 0; poll < 100 && (status & STATUS_WAITING) != 0; poll++) begin
       read_status(status);
       tick(20);
     end
-    if (status[2:0] != 3'b000) begin
+    if ((status & STATUS_WAITING) != 0) begin
       fail($sformatf("STATUS %h, sequences still running %s", status, where));
     end
   endtask
@@ -2823,7 +3582,7 @@
     axi_expect(CSR_COMMITS, 32'd3);
 
     // Unmapped offsets beside and between the tables read 0 with the counters nonzero
-    unmapped = {12'h018, 12'h01c, 12'h020, 12'h03c, 12'h0fc, 12'h120, 12'h13c, 12'h160, 12'h17c,
+    unmapped = {12'h01c, 12'h020, 12'h03c, 12'h0fc, 12'h120, 12'h13c, 12'h160, 12'h17c,
                 12'h1a0, 12'h1c0, 12'h1fc, 12'h500, 12'h540, 12'h580, 12'h900, 12'hffc};
     foreach (unmapped[index]) begin
       axi_expect(unmapped[index], 32'd0);
@@ -3137,6 +3896,14 @@
     commit_accepted_total = 0;
     last_done_cycle = 0;
     short_walk_noted = 1'b0;
+    commit_at = -1;
+    soft_last = '0;
+    soft_count = 0;
+    guard_taken_seq = 0;
+    guard_behind_seq = 32'h7fff_ffff;
+    soft_open = 1'b0;
+    soft_settle_cycle = 32'h7fff_ffff;
+    axi_response_open = 1'b0;
     command_total = 0;
     pt_random = 1'b0;
     marker_percent = 0;
