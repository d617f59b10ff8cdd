// ============================================================================
// power_dump_top.sv : value dump of the top netlist for power
// ============================================================================

module power_dump;

  string file = "power.vcd";

  // Bench state that marks the windows, then the nets of the top and of each
  // slice, one level deep so that no cell internals are dumped.
  initial begin
    void'($value$plusargs("power_vcd=%s", file));
    $dumpfile(file);
    $dumpvars(1, top_tb.clk, top_tb.rst_n, top_tb.cycle, top_tb.ready_rose, top_tb.sram_calm_cycles);
`ifdef POWER_IDLE_STRETCH
    $dumpvars(1, top_tb.idle_stretch);
`endif
    $dumpvars(1, top_tb.dut);
    $dumpvars(1, top_tb.dut.u_slice0);
    $dumpvars(1, top_tb.dut.u_slice1);
    $dumpvars(1, top_tb.dut.u_slice2);
    $dumpvars(1, top_tb.dut.u_slice3);
    $dumpvars(1, top_tb.dut.u_slice4);
    $dumpvars(1, top_tb.dut.u_slice5);
    $dumpvars(1, top_tb.dut.u_slice6);
    $dumpvars(1, top_tb.dut.u_slice7);
  end

endmodule
