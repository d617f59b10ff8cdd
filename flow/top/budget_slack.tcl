# ============================================================================
# budget_slack.tcl : slack at every slice pin of a routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }

# The saved SDC holds the reference register and port delays of the run that
# wrote it, so the flow's constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

set out [open $::env(TOP_BUDGET_SLACK) w]
puts $out "pin\tsetup_ps\thold_ps"
foreach pin [get_pins u_slice*/*] {
  set name [get_full_name $pin]
  if {[string match */clk $name]} continue
  puts $out "$name\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
}
close $out

# Worst paths through the pins that TOP_BUDGET_PATHS names
if {[info exists ::env(TOP_BUDGET_PATHS)] && $::env(TOP_BUDGET_PATHS) ne ""} {
  set report $::env(TOP_BUDGET_PATH_REPORT)
  file delete $report
  foreach name $::env(TOP_BUDGET_PATHS) {
    foreach {delay scene} {max slow min fast} {
      report_checks -through [get_pins $name] -path_delay $delay -scene $scene -format full_clock_expanded \
        -fields {slew cap} -digits 1 >> $report
    }
  }
}
