# ============================================================================
# bonaire_top.sdc : clock of the bonaire_top hand-off case
# ============================================================================

create_clock -name clk -period 714 [get_ports clk]
