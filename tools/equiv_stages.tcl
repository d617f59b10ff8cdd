# ============================================================================
# equiv_stages.tcl : flow synthesis rerun that keeps its inner stages
# ============================================================================
# gatesyn tools/equiv_stages.tcl SCRIPT WORDS..  (EQUIV_STAGES, EQUIV_THREADS)

set script [lindex $argv 0]
set argv   [lrange $argv 1 end]
set argc   [llength $argv]

# Neither the thread count nor the stages change the netlist.
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count [expr {min($count, $::env(EQUIV_THREADS))}]
}

rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::env(EQUIV_STAGES)
}

source $script
