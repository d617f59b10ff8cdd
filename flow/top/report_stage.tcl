# ============================================================================
# report_stage.tcl : timing summary and DEF of one saved stage
# ============================================================================
# TOP_STAGE names the stage's database in RESULTS_DIR, TOP_STAGE_SDC its SDC.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb $::env(TOP_STAGE_SDC)

estimate_parasitics -placement

set report $::env(REPORTS_DIR)/top_$::env(TOP_STAGE).rpt
set handle [open $report w]
puts $handle "stage $::env(TOP_STAGE)"
foreach corner $::env(CORNERS) {
  puts $handle [format "%-5s setup worst %9.2f ps  tns %11.2f ps  hold worst %9.2f ps" $corner \
                  [worst_slack -max -corner $corner] \
                  [total_negative_slack -max -corner $corner] \
                  [worst_slack -min -corner $corner]]
}
close $handle

report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -format full_clock_expanded \
  > $::env(REPORTS_DIR)/top_$::env(TOP_STAGE)_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/top_$::env(TOP_STAGE)_hold.rpt

write_def $::env(RESULTS_DIR)/$::env(TOP_STAGE).def
puts [exec cat $report]
