# ============================================================================
# bonaire_slice.sdc : clock of the bonaire_slice hand-off case
# ============================================================================

create_clock -name clk -period 714 [get_ports clk]
