# ============================================================================
# post_route.tcl : clock balance and timing repair on extracted wires
# ============================================================================

source $::env(TOP_FLOW_DIR)/clock.tcl

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Cut resistances as sign-off extracts them, in ohms
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set extraction [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extraction -for_timing

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------
# The extracted trunk and trees differ from their global-route estimates by
# tens of ps. The pads take their final threshold voltage here, which needs
# no new wire.
set clock::routed 1
clock::balance
clock::report

# The port budgets count from the register nearest the mean arrival, which
# the balance has moved, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The routing step bars no cells of its own accord. Repair may size scan
# flops and spend area, as after the tree.
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
set_opt_config -area_per_period 20 -close_reachable 1

# The margins cover what sign-off's extraction reads differently from this
# one, about 15 ps of setup on this layout.
repair_routed_timing -setup_margin 10 -hold_margin 10 -more_rounds -extract_args $extraction

extract_parasitics {*}$extraction -for_timing
clock::report
foreach scene {slow fast} {
  puts [format "Slack %s: setup %.2f ps, hold %.2f ps, setup TNS %.1f ps" $scene \
          [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] \
          [total_negative_slack -max -scene $scene]]
}
