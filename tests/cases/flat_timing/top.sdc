# ============================================================================
# top.sdc : a clock too fast for the slice paths of the flat timing case
# ============================================================================

create_clock -name clk -period 60 [get_ports clk]
set_input_delay 0 -clock clk [get_ports a]
set_output_delay 0 -clock clk [all_outputs]
