# ============================================================================
# bonaire_slice.func.sdc : slice partition, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set clock_period   714
set clock_arrival  330   ;# planned arrival of the top's tree at the slice clock pin

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_latency -source $clock_arrival [get_clocks clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set spine_inputs   [get_ports {rst_n sreq_valid sreq_data[*] cfg_*}]
set spine_outputs  [get_ports {sreq_credit cmt_done cmt_early stat_*}]
set scan_enable    [get_ports {scan_en}]
set scan_inputs    [get_ports {scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]
set media_inputs   [get_ports {media_credit}]
set media_outputs  [get_ports {media_valid media_cmd[*]}]
set pass_inputs    [get_ports {pt_in[*]}]
set pass_outputs   [get_ports {pt_out[*]}]

# ----------------------------------------------------------------------------
# Loads and drivers
# ----------------------------------------------------------------------------
set spine_load     4     ;# 20 um to the row station and one register pin
set scan_load      8     ;# repeater at the spine, with the wire up to it
set media_load     10    ;# top wire to the die edge and the port beyond
set pass_load      18    ;# 12 um channel and 90 um over the neighbour's SRAMs

set_load $spine_load $spine_outputs
set_load $scan_load  $scan_outputs
set_load $media_load $media_outputs
set_load $pass_load  $pass_outputs

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
set spine_in       200   ;# clk-to-q 60, 45 of wire and 95 of skew from the row station 20 um away
set spine_out      200   ;# 45 of wire, 30 of station setup and 95 of skew, rounded up
set scan_en_max    300   ;# top's scan_en tree from the north end down the spine
set scan_in_max    300   ;# previous slice's last scan flop, about 200 um along the spine
set scan_out_max   300   ;# next slice's first scan flop, about 200 um along the spine
set media_in       400   ;# 360 outside the die, 40 of top wire and skew to the edge port
set media_out      400   ;# 360 outside the die, 40 of top wire and skew to the edge port
set pass_in        365   ;# clk-to-q 60, 210 for 102 um of wire and 95 of skew from the neighbour
set pass_out       340   ;# 210 for 102 um of wire, 30 of the neighbour's setup and 95 of skew, rounded up
set hold_in        0     ;# driver's clk-to-q at FF covers the 15 ps between port registers
set hold_out       0     ;# capture register's hold is covered by the wire to it

set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $spine_in     $spine_inputs
set_input_delay  {*}$outside -min $hold_in      $spine_inputs
set_output_delay {*}$outside -max $spine_out    $spine_outputs
set_output_delay {*}$outside -min $hold_out     $spine_outputs

set_input_delay  {*}$outside -max $scan_en_max  $scan_enable
set_input_delay  {*}$outside -min $hold_in      $scan_enable
set_input_delay  {*}$outside -max $scan_in_max  $scan_inputs
set_input_delay  {*}$outside -min $hold_in      $scan_inputs
set_output_delay {*}$outside -max $scan_out_max $scan_outputs
set_output_delay {*}$outside -min $hold_out     $scan_outputs

set_input_delay  {*}$outside -max $media_in     $media_inputs
set_input_delay  {*}$outside -min $hold_in      $media_inputs
set_output_delay {*}$outside -max $media_out    $media_outputs
set_output_delay {*}$outside -min $hold_out     $media_outputs

set_input_delay  {*}$outside -max $pass_in      $pass_inputs
set_input_delay  {*}$outside -min $hold_in      $pass_inputs
set_output_delay {*}$outside -max $pass_out     $pass_outputs
set_output_delay {*}$outside -min $hold_out     $pass_outputs
