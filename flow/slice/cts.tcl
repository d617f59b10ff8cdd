# ============================================================================
# cts.tcl : port budgets against the built tree, then repair
# ============================================================================

# The SDC is read again once the tree exists, so that the port delays count
# from the mean arrival at the registers. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
