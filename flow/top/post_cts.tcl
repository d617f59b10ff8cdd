# ============================================================================
# post_cts.tcl : port budgets on the built tree, then timing repair
# ============================================================================

# at_mean_arrival measures the tree only once it is marked built.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

repair_timing_helper
detailed_placement
