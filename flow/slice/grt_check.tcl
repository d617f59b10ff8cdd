# ============================================================================
# grt_check.tcl : routability, clock spread and slack after global routing
# ============================================================================

set routable [check_routability -report_file $::env(REPORTS_DIR)/5_routability.rpt]

set handle [open $::env(REPORTS_DIR)/5_grt_judge.txt w]
puts $handle "routable $routable"
foreach scene {slow fast} {
  puts $handle "setup_$scene [worst_slack -max -scene $scene]"
  puts $handle "hold_$scene [worst_slack -min -scene $scene]"
}
close $handle

source [file join [file dirname [info script]] clock_report.tcl]
