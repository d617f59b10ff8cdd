# ============================================================================
# grt.tcl : trunk layers and repair settings before global routing
# ============================================================================

# The spine trunk keeps to M6 and M7, and the row buffers' nets to M4 to M6.
foreach net [get_nets {clk_trunk* clk_branch_* clk_pair_*}] {
  set_net_routing -layers M6-M7 $net
}
foreach net [get_nets clk_row_*] {
  set_net_routing -layers M4-M6 $net
}

# The tree was built and balanced on placement estimates. It is evened out
# and balanced again once on a first global route, which the flow then
# routes anew.
source $::env(TOP_FLOW_DIR)/clock.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing
repair_clock_tree -max_skew 20 -rounds 4 -more_rounds
clock::balance
detailed_placement
estimate_parasitics -global_routing
clock::report

# The port budgets count from the register nearest the mean arrival, which
# the balance has moved, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Repair after the global route may spend area, and may size scan flops,
# which the flow's list of barred cells holds back only so that no step adds
# one. The flow bars that list again just before its repair.
set_opt_config -area_per_period 20 -close_reachable 1
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
