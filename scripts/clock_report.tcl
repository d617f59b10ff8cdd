# ============================================================================
# clock_report.tcl : clock arrivals of one level, mode and corner
# ============================================================================

proc fail {message} {
  puts "CLOCK_REPORT_ERROR $message"
  exit 1
}

foreach name {CLOCK_DEF CLOCK_LEFS CLOCK_LIBS CLOCK_SDC CLOCK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [concat $::env(CLOCK_DEF) $::env(CLOCK_LEFS) $::env(CLOCK_LIBS) $::env(CLOCK_SDC)] {
  if {![file exists $path]} { fail "missing file $path" }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef $::env(CLOCK_LEFS) { read_lef $lef }
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, so in shift the scan enable is held at the scan flops alone.
set scan_enable [get_ports -quiet scan_en]
if {[string match *shift* [file tail $::env(CLOCK_SDC)]] && [llength $scan_enable]} {
  unset_case_analysis $scan_enable
  set scan_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  if {[llength $scan_pins]} { set_case_analysis 1 $scan_pins }
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The first timing update computes the arrivals.
report_worst_slack -max

# ----------------------------------------------------------------------------
# Clock tree present
# ----------------------------------------------------------------------------
# A built tree leaves the clock port with a root buffer, never with the
# clock pins themselves.
set out [open $::env(CLOCK_OUT) w]
puts $out "parasitics\t$parasitics"
set sink_pins [all_registers -clock_pins -edge_triggered]
if {[info exists ::env(CLOCK_MACRO_PINS)] && $::env(CLOCK_MACRO_PINS) ne ""} {
  set macro_pins [get_pins $::env(CLOCK_MACRO_PINS)]
} else {
  set macro_pins {}
}
set sink_names [dict create]
set macro_names [dict create]
foreach pin $sink_pins { dict set sink_names [get_full_name $pin] 1 }
foreach pin $macro_pins {
  dict set sink_names [get_full_name $pin] 1
  dict set macro_names [get_full_name [$pin instance]] 1
}

set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set direct 0
    set connected [$source connected_pin_iterator]
    while {[$connected has_next]} {
      if {[dict exists $sink_names [get_full_name [$connected next]]]} { incr direct }
    }
    $connected finish
    set name [get_full_name $source]
    puts $out "tree\t$name\t$direct"
    if {$direct > 1} {
      close $out
      fail "no clock tree in $::env(CLOCK_DEF): $name drives $direct clock pins directly"
    }
    lappend sources [get_name $clock] $source
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
proc arrival {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set late  [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  set early [sta::vertex_worst_arrival_path_rf $vertex $edge min]
  if {$late eq "NULL" || $early eq "NULL"} { return {} }
  list [expr {[$late arrival] * 1e12}] [expr {[$early arrival] * 1e12}]
}

foreach {clock source} $sources {
  set times [arrival $source rise]
  if {$times eq ""} { fail "no clock arrival at [get_full_name $source]" }
  puts $out "source\t$clock\t[get_full_name $source]\t[join $times \t]"
}

# Port registers take data from an input or drive an output. The quiet ports
# (scan_en) reach every scan flop and are left out.
set quiet {}
if {[info exists ::env(CLOCK_QUIET_PORTS)]} { set quiet $::env(CLOCK_QUIET_PORTS) }
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $quiet} { lappend inputs $port }
}
set port_cells [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[$pin is_top_level_port]} continue
  dict set port_cells [get_full_name [$pin instance]] 1
}

# SRAMs are sinks of the tree but no registers of the skew figures.
set skip_cells {}
if {[info exists ::env(CLOCK_SKIP_CELLS)]} { set skip_cells $::env(CLOCK_SKIP_CELLS) }
foreach {clock source} $sources {
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    if {[dict exists $macro_names [get_full_name [$pin instance]]]} continue
    set cell_name [get_property [$pin instance] ref_name]
    set skipped 0
    foreach pattern $skip_cells { if {[string match $pattern $cell_name]} { set skipped 1 } }
    if {$skipped} continue
    set times [arrival $pin rise]
    if {$times eq ""} { fail "no clock arrival at [get_full_name $pin]" }
    set at_port [dict exists $port_cells [get_full_name [$pin instance]]]
    puts $out "register\t$clock\t[get_full_name $pin]\t[join $times \t]\t$at_port"
  }
}
foreach pin $macro_pins {
  set times [arrival $pin rise]
  if {$times eq ""} { fail "no clock arrival at [get_full_name $pin]" }
  puts $out "macro\t-\t[get_full_name $pin]\t[join $times \t]"
}
close $out
puts "CLOCK_REPORT_DONE $::env(CLOCK_OUT)"
