# ============================================================================
# post_cts.tcl : register trees balanced to the slices, then timing repair
# ============================================================================

source $::env(TOP_FLOW_DIR)/clock.tcl

# ----------------------------------------------------------------------------
# Register tree delay
# ----------------------------------------------------------------------------
# The top's registers trade data with the slices' registers, which the slice
# views clock an insertion delay after their clock pins. Both register trees
# are padded at their roots to that arrival, plus a lead that eases hold into
# the slices and setup out of them.
clock::balance
detailed_placement
estimate_parasitics -placement
clock::report

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
# at_mean_arrival measures the tree only once it is marked built.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Cell area is a small share of the die, so repair may spend more of it.
# The scan flops are barred only so that no step adds one; repair may size
# them and change their threshold voltage.
set_opt_config -area_per_period 20 -close_reachable 1
unset_dont_use [get_lib_cells */SDFH*]
repair_timing_helper
detailed_placement
estimate_parasitics -placement
clock::report
report_metrics 4 "cts final"
