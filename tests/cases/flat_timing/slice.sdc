# ============================================================================
# slice.sdc : the flat timing case's slice alone on a 100 ps budget
# ============================================================================

create_clock -name clk -period 60 [get_ports clk]
set_input_delay 100 -clock clk [get_ports d_in]
set_output_delay 100 -clock clk [get_ports q_out]
