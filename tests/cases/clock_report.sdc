# ============================================================================
# clock_report.sdc : the core clock of the clock report cases
# ============================================================================

create_clock -name clk -period 714 [get_ports clk]
