# ============================================================================
# flat_timing.tcl : slack at every slice port in every placement
# ============================================================================

proc fail {message} {
  puts "FLAT_TIMING_ERROR $message"
  exit 1
}

foreach name {FLAT_LIBS FLAT_BLOCK_NETLIST FLAT_TOP_NETLIST FLAT_TOP FLAT_SDC FLAT_BLOCK_SPEF FLAT_TOP_SPEF
              FLAT_INSTANCES FLAT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC) \
                     $::env(FLAT_BLOCK_SPEF) $::env(FLAT_TOP_SPEF)] {
  if {![file exists $path]} { fail "missing file $path" }
}

# ----------------------------------------------------------------------------
# Both levels, linked at the top
# ----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
  if {[get_cells -quiet $instance] eq ""} { fail "no instance $instance in $::env(FLAT_TOP)" }
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# The SDC takes its port budgets from the built tree's mean arrival.
set ::clock_tree_built [expr {[info exists ::env(FLAT_TREE)] && $::env(FLAT_TREE)}]
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Slack through each slice port
# ----------------------------------------------------------------------------
# Every path through a load inside the slice crossed its input, and every path
# through a load outside it crossed its output.
proc port_slack {instance pin direction} {
  set setup {}
  set hold {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {![$other is_load] || [$other is_hierarchical]} continue
    set inside [string match "$instance/*" [get_full_name $other]]
    if {($direction eq "input") != $inside} continue
    lappend setup [get_property $other slack_max]
    lappend hold [get_property $other slack_min]
  }
  $connected finish
  list [worst $setup] [worst $hold]
}

# Least slack, or "-" where no path is timed. An unconstrained pin reads as
# infinite slack.
proc worst {values} {
  set timed {}
  foreach value $values {
    if {[string is double -strict $value] && abs($value) < 1e20} { lappend timed $value }
  }
  expr {[llength $timed] ? [tcl::mathfunc::min {*}$timed] : "-"}
}

# In sta a pin's slack can count paths that a -through exception removes, so
# the worst ports of each context are searched again, path by path, until the
# next port's pin slack cannot be worse than the worst path found.
proc path_slack {pin kind} {
  set ends [find_timing_paths -through $pin -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  worst [lmap end $ends { expr {[$end slack] * 1e12} }]
}

set clock_ports {}
if {[info exists ::env(FLAT_CLOCK_PORTS)]} { set clock_ports $::env(FLAT_CLOCK_PORTS) }
set out [open $::env(FLAT_OUT) w]
puts $out "context\tport\tdirection\tsetup_ps\thold_ps"
foreach instance $::env(FLAT_INSTANCES) {
  set rows {}
  foreach pin [get_pins $instance/*] {
    if {[get_name $pin] in $clock_ports} continue
    set direction [get_property $pin direction]
    lassign [port_slack $instance $pin $direction] setup hold
    dict set rows [get_name $pin] [list $pin $direction $setup $hold]
  }

  foreach {kind column} {max 2 min 3} {
    set ranked [lsort -real -index 1 [lmap {name row} $rows {
      if {[lindex $row $column] eq "-"} continue
      list $name [lindex $row $column]
    }]]
    set best Inf
    foreach entry $ranked {
      lassign $entry name value
      if {$value >= $best} break
      set found [path_slack [lindex [dict get $rows $name] 0] $kind]
      dict set rows $name [lreplace [dict get $rows $name] $column $column $found]
      if {$found ne "-" && $found < $best} { set best $found }
    }
  }

  dict for {name row} $rows {
    lassign $row pin direction setup hold
    puts $out [join [list $instance $name $direction $setup $hold] \t]
  }
}
close $out
puts "FLAT_TIMING_DONE $::env(FLAT_OUT)"
