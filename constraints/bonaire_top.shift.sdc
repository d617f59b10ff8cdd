# ============================================================================
# bonaire_top.shift.sdc : scan shift timing of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

# The clock controller bypasses its divider in test mode, so csr_clk is a
# 10 ns clock of its own, in phase with clk and timed with it.
create_clock -name csr_clk -period 10000 [get_ports csr_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set csr_clock  [at_mean_arrival csr_clk]

# Port budget of the tester, a third of the shift period each way
set shift_budget 3300

# ----------------------------------------------------------------------------
# clk: scan chains and functional ports
# ----------------------------------------------------------------------------
set core_in  [get_ports {scan_in[*] req0_valid req0_data[*] req1_valid req1_data[*] commit_req
                         media*_credit pt_west_in[*] pt_east_in[*]}]
set core_out [get_ports {scan_out[*] req0_ready req1_ready commit_done
                         media*_valid media*_cmd[*] pt_west_out[*] pt_east_out[*]}]

set_input_delay  {*}$core_clock -max $shift_budget $core_in
set_input_delay  {*}$core_clock -min 0             $core_in
set_output_delay {*}$core_clock -max $shift_budget $core_out
set_output_delay {*}$core_clock -min 0             $core_out

# ----------------------------------------------------------------------------
# csr_clk: AXI4-Lite slave
# ----------------------------------------------------------------------------
set axil_in  [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                         s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                         s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]

set_input_delay  {*}$csr_clock -max $shift_budget $axil_in
set_input_delay  {*}$csr_clock -min 0             $axil_in
set_output_delay {*}$csr_clock -max $shift_budget $axil_out
set_output_delay {*}$csr_clock -min 0             $axil_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# The resets count from the clock source, not from the registers' mean
# arrival, because the bound below ignores clock latency at its far end and
# would else lose the whole tree's latency.
set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay -clock csr_clk 0 [get_ports csr_rst_n]

set reset_ports [get_ports {rst_n csr_rst_n}]

# rst_n and csr_rst_n assert asynchronously and are released through the
# two-flop synchronizers at the north end, so their paths keep only a bound
# of one clk period on the wire.
set_max_delay -ignore_clock_latency 714 -from $reset_ports

# An asynchronous assertion has no hold requirement.
set_false_path -hold -from $reset_ports
