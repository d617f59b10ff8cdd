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
    return sram_path.size() - 1;
  endfunction

  function automatic void sample(int id, logic ce, logic we, logic [7:0] addr, logic zero);
    sram_ce[id]   = ce;
    sram_we[id]   = we;
    sram_addr[id] = addr;
    sram_zero[id] = zero;
    clock_edges[id]++;
  endfunction

  function automatic longint edges_total();
    longint total = 0;
    foreach (clock_edges[id]) total += clock_edges[id];
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // One clock edge of every slice
  // --------------------------------------------------------------------------
  // At each edge the SRAMs of a slice are all off, all reading one set (a
  // lookup or a walker read), all writing zero to one set (the clear, sets 0
  // to 255 on consecutive edges), or one of them writing (a way write). While
  // the bench knows the slice to be idle, every SRAM is off. A clear may stop
  // short only in a core reset.
  function automatic void close_cycle(bit judge, bit quiet, bit resetting);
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
