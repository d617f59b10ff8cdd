// ============================================================================
// power_dump.sv : value dump of the slice netlist for power
// ============================================================================

module power_dump;

  string file = "power.vcd";

  // The bench's cycle count and calm count mark the windows, so they are
  // dumped beside the netlist's own nets (one level, no cell internals).
  initial begin
    void'($value$plusargs("power_vcd=%s", file));
    $dumpfile(file);
    $dumpvars(1, slice_tb.clk, slice_tb.rst_n, slice_tb.cycle, slice_tb.first_credit_seen,
              slice_tb.sram_calm_cycles);
`ifdef POWER_IDLE_STRETCH
    $dumpvars(1, slice_tb.idle_stretch);
`endif
    $dumpvars(1, slice_tb.dut);
  end

endmodule
