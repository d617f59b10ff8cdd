# ============================================================================
# resize.tcl : setup repair before legalization
# ============================================================================

# The stock flow repairs setup only after the clock tree. Long nets that the
# global placement leaves (the scan_en tree, the request queue's array) are
# repaired here already, so that the placed slack reads true.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp

# Spare cells
source $::env(SPARE_TCL)
