# ============================================================================
# budget_slack.tcl : slack at every slice pin of a routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }

set out [open $::env(TOP_BUDGET_SLACK) w]
puts $out "pin\tsetup_ps\thold_ps"
foreach pin [get_pins u_slice*/*] {
  set name [get_full_name $pin]
  if {[string match */clk $name]} continue
  puts $out "$name\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
}
close $out
