# ============================================================================
# tiny.sdc : clock and loads of the power script's test netlist
# ============================================================================

create_clock -name clk -period 714 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
