# ============================================================================
# bonaire_top.flow.sdc : functional timing as the layout flow reads it
# ============================================================================

# The flow reads a copy of this file from its results, so the functional
# constraints are found through the flow's settings.
source $::env(TOP_CONSTRAINTS)/bonaire_top.func.sdc

# The flow leaves scan_en free and times the chain links into the slices (the
# top's scan_in to slice 0, and each slice's scan_out to the next slice's
# scan_in), so that the shift paths get hold repair and scan_en a buffer tree.
# Sign-off's modes hold scan_en by case analysis. An exception is taken back
# only by an unset of its own form, so the unset names the pins of the
# functional false path.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -through [get_pins {u_slice*/scan_in[*]}]

# The chains' last links run from slice 7 in the far corner to the scan_out
# ports, which the functional SDC leaves as false paths. The flow holds them
# to the slice's scan_out budget in shift mode instead (4,069 ps outside the
# slice, 3,300 of them beyond the port): less the port's 300 ps, this bound
# puts the port at about 1,510 ps after the clock edge in the flow's timing,
# which sign-off read 27 ps earlier on run b7, against the 1,494 ps that the
# budget left there.
unset_path_exceptions -to [get_ports {scan_out[*]}]
set_max_delay 1830 -to [get_ports {scan_out[*]}]

# The slice budget at the south pass-through outputs, whose slice ports join
# neighbours elsewhere and so keep their own view, as port delays from the
# budget views' step.
if {[info exists ::env(TOP_BUDGET_PORTS)] && $::env(TOP_BUDGET_PORTS) ne ""} {
  foreach file $::env(TOP_BUDGET_PORTS) { source $file }
}
