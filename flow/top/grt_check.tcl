# ============================================================================
# grt_check.tcl : routability, clock arrivals and slack after global routing
# ============================================================================

source $::env(TOP_FLOW_DIR)/clock.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Setup repair takes out port buffers where they cost time, and sign-off
# wants a buffer at every port. Each input that meets logic and each output
# that logic drives gets one back.
set block [ord::get_db_block]
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}
global_route -start_incremental
set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) ||
        ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
      if {![is_buffer [$iterm getInst]] && ![[[$iterm getInst] getMaster] isBlock]} {
        set bare 1
      }
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [$net getName] \
                  -buffer_name port_buffer -net_name port_buffer_net]
    set_dont_touch $buffer
    lappend added [$bterm getName]
  }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "Ports: [llength $added] buffers put back at $added"

# The buffers cost the ports' paths time, which setup repair wins back.
if {[llength $added] && [worst_slack -max] < 0} {
  global_route -start_incremental
  repair_timing_helper -setup
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set routable [check_routability -report_file $::env(REPORTS_DIR)/5_routability.rpt]
clock::report

set handle [open $::env(REPORTS_DIR)/5_grt_judge.txt w]
puts $handle "routable $routable"
foreach scene {slow fast} {
  puts $handle "setup_$scene [worst_slack -max -scene $scene]"
  puts $handle "hold_$scene [worst_slack -min -scene $scene]"
}
close $handle
puts [exec cat $::env(REPORTS_DIR)/5_grt_judge.txt]
