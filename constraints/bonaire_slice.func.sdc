# ============================================================================
# bonaire_slice.func.sdc : slice partition, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set clock_period   714
set clock_arrival  350   ;# mean arrival at the slice clock pins in flat timing of version 1, 345 to 354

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
# Port budgets on clk, version 2
# ----------------------------------------------------------------------------
# Each maximum is the largest outside delay that flat timing of version 1
# measured at the port at SS over the eight placements, plus 30 ps. Each
# minimum is the least it measured at FF less 30 ps, and 0 where that is
# negative, because the top pads those paths against the slice's views. The
# media credit is the exception. Its hold is the slice's alone, and the top
# could not pad it, so it takes the -30 ps measured. With -60 the slice
# missed hold at FF by 16 ps under its maximum at SS.
set rst_n_max             241   ;# 211 at slice6
set rst_n_min             19    ;# 49 at slice0
set sreq_valid_max        373   ;# 343 at slice7
set sreq_valid_min        0     ;# 28 at slice1
set sreq_data_max         386   ;# 356 at slice7
set sreq_data_min         0     ;# 14 at slice1
set cfg_enable_max        375   ;# 345 at slice0
set cfg_enable_min        16    ;# 46 at slice5
set cfg_threshold_max     425   ;# 395 at slice2
set cfg_threshold_min     13    ;# 43 at slice5
set cfg_shadow_base_max   429   ;# 399 at slice2
set cfg_shadow_base_min   13    ;# 43 at slice5
set sreq_credit_max       192   ;# 162 at slice6
set sreq_credit_min       0     ;# 22 at slice3
set cmt_done_max          328   ;# 298 at slice7
set cmt_done_min          0     ;# 10 at slice4
set cmt_early_max         352   ;# 322 at slice6
set cmt_early_min         0     ;# -3 at slice5
set stat_alloc_max        368   ;# 338 at slice7
set stat_alloc_min        0     ;# 20 at slice2
set stat_full_max         327   ;# 297 at slice3
set stat_full_min         0     ;# 1 at slice5
set stat_shadow_read_max  356   ;# 326 at slice7
set stat_shadow_read_min  0     ;# 12 at slice5
set media_credit_max      434   ;# 404 at slice7
set media_credit_min      -30   ;# -30 at slice1, no margin
set media_valid_max       452   ;# 422 at slice2
set media_valid_min       0     ;# -7 at slice7
set media_cmd_max         502   ;# 472 at slice2
set media_cmd_min         0     ;# -16 at slice7
set pt_in_max             390   ;# 360 at slice2
set pt_in_min             0     ;# 28 at slice4
set pt_out_max            462   ;# 432 at slice3, the south end
set pt_out_min            0     ;# -45 at slice7

# Scan ports carry no functional path at the top, so flat timing measures
# none here, and the first budget stays.
set scan_en_max           300   ;# top's scan_en tree from the north end down the spine
set scan_in_max           300   ;# previous slice's last scan flop, about 200 um along the spine
set scan_out_max          300   ;# next slice's first scan flop, about 200 um along the spine
set scan_en_min           0
set scan_in_min           0
set scan_out_min          0

set outside [at_mean_arrival clk]

# Spine
set_input_delay  {*}$outside -max $rst_n_max            [get_ports rst_n]
set_input_delay  {*}$outside -min $rst_n_min            [get_ports rst_n]
set_input_delay  {*}$outside -max $sreq_valid_max       [get_ports sreq_valid]
set_input_delay  {*}$outside -min $sreq_valid_min       [get_ports sreq_valid]
set_input_delay  {*}$outside -max $sreq_data_max        [get_ports {sreq_data[*]}]
set_input_delay  {*}$outside -min $sreq_data_min        [get_ports {sreq_data[*]}]
set_input_delay  {*}$outside -max $cfg_enable_max       [get_ports cfg_enable]
set_input_delay  {*}$outside -min $cfg_enable_min       [get_ports cfg_enable]
set_input_delay  {*}$outside -max $cfg_threshold_max    [get_ports {cfg_threshold[*]}]
set_input_delay  {*}$outside -min $cfg_threshold_min    [get_ports {cfg_threshold[*]}]
set_input_delay  {*}$outside -max $cfg_shadow_base_max  [get_ports {cfg_shadow_base[*]}]
set_input_delay  {*}$outside -min $cfg_shadow_base_min  [get_ports {cfg_shadow_base[*]}]

set_output_delay {*}$outside -max $sreq_credit_max      [get_ports sreq_credit]
set_output_delay {*}$outside -min $sreq_credit_min      [get_ports sreq_credit]
set_output_delay {*}$outside -max $cmt_done_max         [get_ports cmt_done]
set_output_delay {*}$outside -min $cmt_done_min         [get_ports cmt_done]
set_output_delay {*}$outside -max $cmt_early_max        [get_ports cmt_early]
set_output_delay {*}$outside -min $cmt_early_min        [get_ports cmt_early]
set_output_delay {*}$outside -max $stat_alloc_max       [get_ports stat_alloc]
set_output_delay {*}$outside -min $stat_alloc_min       [get_ports stat_alloc]
set_output_delay {*}$outside -max $stat_full_max        [get_ports stat_full]
set_output_delay {*}$outside -min $stat_full_min        [get_ports stat_full]
set_output_delay {*}$outside -max $stat_shadow_read_max [get_ports stat_shadow_read]
set_output_delay {*}$outside -min $stat_shadow_read_min [get_ports stat_shadow_read]

# Scan
set_input_delay  {*}$outside -max $scan_en_max          $scan_enable
set_input_delay  {*}$outside -min $scan_en_min          $scan_enable
set_input_delay  {*}$outside -max $scan_in_max          $scan_inputs
set_input_delay  {*}$outside -min $scan_in_min          $scan_inputs
set_output_delay {*}$outside -max $scan_out_max         $scan_outputs
set_output_delay {*}$outside -min $scan_out_min         $scan_outputs

# Media channel
set_input_delay  {*}$outside -max $media_credit_max     $media_inputs
set_input_delay  {*}$outside -min $media_credit_min     $media_inputs
set_output_delay {*}$outside -max $media_valid_max      [get_ports media_valid]
set_output_delay {*}$outside -min $media_valid_min      [get_ports media_valid]
set_output_delay {*}$outside -max $media_cmd_max        [get_ports {media_cmd[*]}]
set_output_delay {*}$outside -min $media_cmd_min        [get_ports {media_cmd[*]}]

# Pass-through bus
set_input_delay  {*}$outside -max $pt_in_max            $pass_inputs
set_input_delay  {*}$outside -min $pt_in_min            $pass_inputs
set_output_delay {*}$outside -max $pt_out_max           $pass_outputs
set_output_delay {*}$outside -min $pt_out_min           $pass_outputs
