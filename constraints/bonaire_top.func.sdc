# ============================================================================
# bonaire_top.func.sdc : functional-mode timing of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 714 [get_ports clk]

# The chip's clock controller divides clk by two onto the csr_clk port with
# rising edges aligned, so csr_clk is generated from clk and both are timed
# together.
create_generated_clock -name csr_clk -source [get_ports clk] -divide_by 2 [get_ports csr_clk]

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
# Scan shift is held off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set csr_clock  [at_mean_arrival csr_clk]

# ----------------------------------------------------------------------------
# clk: requests and commit
# ----------------------------------------------------------------------------
set request_in  [get_ports {req0_valid req0_data[*] req1_valid req1_data[*] commit_req}]
set request_out [get_ports {req0_ready req1_ready commit_done}]

set_input_delay  {*}$core_clock -max 320 $request_in
set_input_delay  {*}$core_clock -min 0   $request_in
set_output_delay {*}$core_clock -max 300 $request_out
set_output_delay {*}$core_clock -min 0   $request_out

# ----------------------------------------------------------------------------
# clk: media channels
# ----------------------------------------------------------------------------
set media_in  [get_ports {media*_credit}]
set media_out [get_ports {media*_valid media*_cmd[*]}]

set_input_delay  {*}$core_clock -max 360 $media_in
set_input_delay  {*}$core_clock -min 0   $media_in
set_output_delay {*}$core_clock -max 360 $media_out
set_output_delay {*}$core_clock -min 0   $media_out

# ----------------------------------------------------------------------------
# clk: pass-through bus
# ----------------------------------------------------------------------------
set pass_in  [get_ports {pt_west_in[*] pt_east_in[*]}]
set pass_out [get_ports {pt_west_out[*] pt_east_out[*]}]

set_input_delay  {*}$core_clock -max 250 $pass_in
set_input_delay  {*}$core_clock -min 0   $pass_in
set_output_delay {*}$core_clock -max 300 $pass_out
set_output_delay {*}$core_clock -min 0   $pass_out

# ----------------------------------------------------------------------------
# clk: scan
# ----------------------------------------------------------------------------
set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]

set_input_delay  {*}$core_clock -max 320 $scan_in_ports
set_input_delay  {*}$core_clock -min 0   $scan_in_ports
set_output_delay {*}$core_clock -max 300 $scan_out_ports
set_output_delay {*}$core_clock -min 0   $scan_out_ports

# The chains shift only while scan_en is 1, and the slices' timing views do
# not see the case analysis above, so the chain links into the slices carry
# no functional path in this mode. The equivalence check proves it: with
# scan_en held at 0 the layout equals the RTL, where scan_in drives nothing.
set_false_path -through [get_pins {u_slice*/scan_in[*]}]

# scan_out carries no functional data, and the chain ends at slice 7 in the
# far corner of the die.
set_false_path -to $scan_out_ports

# ----------------------------------------------------------------------------
# csr_clk: AXI4-Lite slave
# ----------------------------------------------------------------------------
set axil_in  [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                         s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                         s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]

set_input_delay  {*}$csr_clock -max 640 $axil_in
set_input_delay  {*}$csr_clock -min 0   $axil_in
set_output_delay {*}$csr_clock -max 640 $axil_out
set_output_delay {*}$csr_clock -min 0   $axil_out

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
