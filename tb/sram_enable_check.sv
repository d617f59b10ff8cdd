// ============================================================================
// sram_enable_check.sv : SRAM chip-enable rule of every slice
// ============================================================================

package sram_enable_pkg;

  localparam int SETS          = 256;
  localparam int MESSAGE_LIMIT = 8;

  // --------------------------------------------------------------------------
  // SRAMs and their pins at the last rising edge
  // --------------------------------------------------------------------------
  string      sram_path  [$];
  int         sram_slice [$];
  logic       sram_ce    [$];
  logic       sram_we    [$];
  logic [7:0] sram_addr  [$];
  logic       sram_zero  [$];

  // --------------------------------------------------------------------------
  // SRAM clock pins
  // --------------------------------------------------------------------------
  longint     clock_edges  [$];
  longint     edges_seen   [$];
  logic       ce_level     [$];
  logic       ce_next      [$];
  logic       ce_edge      [$];
  logic       ce_last      [$];

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  string      slice_name   [$];
  int         clear_next   [$];
  longint     slice_reads  [$];
  longint     slice_writes [$];
  longint     slice_clears [$];
  int         clears_done  [$];

  longint     judged_cycles = 0;
  longint     quiet_cycles  = 0;
  longint     clock_cycles  = 0;
  longint     access_edges  = 0;
  longint     trailing_edges = 0;
  longint     reset_edges   = 0;
  int         violations    = 0;
  string      messages [$];

  function automatic void note(string text);
    violations++;
    if (violations <= MESSAGE_LIMIT) messages.push_back(text);
  endfunction

  // The SRAMs of a top-level slice carry its instance name, u_slice0 to
  // u_slice7, in their path, in the RTL and in a netlist alike. A slice
  // bench has one slice.
  function automatic string slice_of(string path);
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 6) == "u_slice" && path[i + 7] >= "0" && path[i + 7] <= "9")
        return path.substr(i, i + 7);
    return "slice";
  endfunction

  // Called by each SRAM model at time 0, with its instance path
  function automatic int enrol(string path);
    string name  = slice_of(path);
    int    slice = -1;
    foreach (slice_name[i])
      if (slice_name[i] == name) slice = i;
    if (slice < 0) begin
      slice = slice_name.size();
      slice_name.push_back(name);
      clear_next.push_back(0);
      slice_reads.push_back(0);
      slice_writes.push_back(0);
      slice_clears.push_back(0);
      clears_done.push_back(0);
    end
    sram_path.push_back(path);
    sram_slice.push_back(slice);
    sram_ce.push_back(1'b0);
    sram_we.push_back(1'b0);
    sram_addr.push_back('0);
    sram_zero.push_back(1'b1);
    clock_edges.push_back(0);
    edges_seen.push_back(0);
    ce_level.push_back(1'b0);
    ce_next.push_back(1'b0);
    ce_edge.push_back(1'b0);
    ce_last.push_back(1'b0);
    return sram_path.size() - 1;
  endfunction

  function automatic void sample(int id, logic ce, logic we, logic [7:0] addr, logic zero);
    sram_ce[id]   = ce;
    sram_we[id]   = we;
    sram_addr[id] = addr;
    sram_zero[id] = zero;
    clock_edges[id]++;
  endfunction

  function automatic void enable_level(int id, logic ce);
    ce_level[id] = ce;
  endfunction

  function automatic longint edges_total();
    longint total = 0;
    foreach (clock_edges[id]) total += clock_edges[id];
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // SRAM clock edges
  // --------------------------------------------------------------------------
  // Called once half a cycle after each rising edge of clk. An SRAM's clock
  // passes the edge that samples its chip enable at 1 and the next edge, and
  // every edge while its way unit is in reset. Outside reset an SRAM therefore
  // takes one edge in a cycle whose edge or the edge before sampled the chip
  // enable at 1, and none in any other cycle. The chip enable is a register,
  // so the level seen at one call is the one that the next edge samples.
  // While held is 1 the slice has been in reset long enough for every way
  // unit to have taken it, and each SRAM must take the edge.
  function automatic void close_clock(bit judge, bit resetting, bit held);
    foreach (sram_path[id]) begin
      longint edges  = clock_edges[id] - edges_seen[id];
      bit     access;
      edges_seen[id] = clock_edges[id];
      ce_last[id]    = ce_edge[id];
      ce_edge[id]    = ce_next[id];
      ce_next[id]    = ce_level[id];
      if (!judge) continue;

      if (held) begin
        reset_edges += edges;
        if (edges != 1)
          note($sformatf("%0d clock edges at %s in a cycle of core reset", edges, sram_path[id]));
        continue;
      end
      if (resetting) continue;

      access = ce_edge[id] === 1'b1 || ce_last[id] === 1'b1;
      if (access) access_edges += edges;
      if (access && ce_edge[id] !== 1'b1) trailing_edges += edges;
      if (edges > 1)
        note($sformatf("%0d clock edges at %s in one cycle", edges, sram_path[id]));
      else if (edges == 1 && !access)
        note($sformatf("clock edge at %s with the chip enable 0 at it and at the edge before", sram_path[id]));
      else if (edges == 0 && access)
        note($sformatf("no clock edge at %s with the chip enable %b at it and %b at the edge before",
                       sram_path[id], ce_edge[id], ce_last[id]));
    end
    if (judge && !held && !resetting) clock_cycles++;
  endfunction

  // --------------------------------------------------------------------------
  // One clock edge of every slice
  // --------------------------------------------------------------------------
  // At each edge the SRAMs of a slice are all off, all reading one set (a
  // lookup or a walker read), all writing zero to one set (the clear, sets 0
  // to 255 on consecutive edges), or one of them writing (a way write). While
  // the bench knows the slice to be idle, every SRAM is off. A clear may stop
  // short only in a core reset.
  function automatic void close_cycle(bit judge, bit quiet, bit resetting, bit held = 0);
    close_clock(judge, resetting, held);
    if (!judge) begin
      foreach (clear_next[slice]) clear_next[slice] = 0;
      return;
    end
    judged_cycles++;
    if (quiet) quiet_cycles++;

    foreach (slice_name[slice]) begin
      int          members = 0;
      int          enabled = 0;
      int          writing = 0;
      int          first   = -1;
      bit          one_set = 1;
      bit          zeros   = 1;
      string       which   = "";

      foreach (sram_path[id]) begin
        if (sram_slice[id] != slice) continue;
        members++;
        if ($isunknown({sram_ce[id], sram_we[id]})) begin
          note($sformatf("unknown chip or write enable at %s", sram_path[id]));
          continue;
        end
        if (!sram_ce[id]) continue;
        enabled++;
        which = {which, " ", sram_path[id]};
        if (sram_we[id]) writing++;
        if (sram_zero[id] !== 1'b1) zeros = 0;
        if (first < 0) first = id;
        else if (sram_addr[id] !== sram_addr[first]) one_set = 0;
        if (quiet)
          note($sformatf("%s enabled (write %b, set %0d) while the slice is idle",
                         sram_path[id], sram_we[id], sram_addr[id]));
      end

      if (enabled == members && writing == members) begin
        if (!one_set || !zeros || int'(sram_addr[first]) != clear_next[slice])
          note($sformatf("%s writes every way outside the clear (set %0d, clear at %0d, one set %0d, zero data %0d)",
                         slice_name[slice], sram_addr[first], clear_next[slice], one_set, zeros));
        slice_clears[slice]++;
        clear_next[slice] = (int'(sram_addr[first]) + 1) % SETS;
        if (clear_next[slice] == 0) clears_done[slice]++;
        continue;
      end

      if (clear_next[slice] != 0) begin
        if (!resetting)
          note($sformatf("clear of %s stopped at set %0d outside a core reset",
                         slice_name[slice], clear_next[slice]));
        clear_next[slice] = 0;
      end

      if (enabled == 0) continue;

      if (enabled == members && writing == 0) begin
        if (!one_set)
          note($sformatf("the ways of %s read different sets", slice_name[slice]));
        slice_reads[slice]++;
      end else if (enabled == 1 && writing == 1) begin
        slice_writes[slice]++;
      end else begin
        note($sformatf("%0d of %0d SRAMs of %s enabled, %0d writing:%s",
                       enabled, members, slice_name[slice], writing, which));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------
  // Returns the number of failures that close_cycle has not reported already.
  // The counts are printed on request, or with a failure.
  function automatic int finish(int expected_srams, bit report);
    string lines [$];
    int    failures = 0;
    foreach (slice_name[slice]) begin
      lines.push_back($sformatf("INFO SRAM enables of %s: %0d read edges, %0d way writes, %0d clear writes, %0d clears whole",
                                slice_name[slice], slice_reads[slice], slice_writes[slice], slice_clears[slice],
                                clears_done[slice]));
      if (clears_done[slice] == 0) begin
        lines.push_back($sformatf("ERROR SRAM enable check: %s never cleared its SRAMs", slice_name[slice]));
        failures++;
      end
    end
    lines.push_back($sformatf("INFO SRAM enable check: %0d SRAMs, %0d edges judged, %0d of them idle, %0d violations",
                              sram_path.size(), judged_cycles, quiet_cycles, violations));
    lines.push_back($sformatf("INFO SRAM clock check: %0d cycles judged, %0d edges of accesses, %0d of them trailing, %0d edges in reset, %0d edges in all",
                              clock_cycles, access_edges, trailing_edges, reset_edges, edges_total()));
    if (clock_cycles == 0 || access_edges == 0 || trailing_edges == 0) begin
      lines.push_back("ERROR SRAM clock check: no access edge or no trailing edge was judged");
      failures++;
    end
    if (sram_path.size() != expected_srams) begin
      lines.push_back($sformatf("ERROR SRAM enable check: %0d SRAMs probed, %0d expected", sram_path.size(), expected_srams));
      failures++;
    end
    if (quiet_cycles == 0) begin
      lines.push_back("ERROR SRAM enable check: no idle cycle was judged");
      failures++;
    end
    if (report || failures != 0)
      foreach (lines[i]) $display("%s", lines[i]);
    return failures;
  endfunction

endpackage
