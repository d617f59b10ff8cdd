# ============================================================================
# resize.tcl : setup repair after global placement
# ============================================================================

# The stock flow repairs setup only after the clock tree. The north end's
# credit update misses by tens of ps on placement wires alone, so setup is
# repaired here, before detailed placement legalizes the changes.
estimate_parasitics -placement
repair_timing_helper -setup

# Spare cells
source $::env(SPARE_TCL)
