# ============================================================================
# alone_timing.tcl : slack at every port of the slice alone
# ============================================================================

proc fail {message} {
  puts "ALONE_TIMING_ERROR $message"
  exit 1
}

foreach name {ALONE_LIBS ALONE_NETLIST ALONE_DESIGN ALONE_SPEF ALONE_SDC ALONE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

# A timing view has no parasitics of its own.
set spef [expr {$::env(ALONE_SPEF) eq "none" ? "" : $::env(ALONE_SPEF)}]
foreach path [concat $::env(ALONE_LIBS) $::env(ALONE_NETLIST) $spef $::env(ALONE_SDC)] {
  if {![file exists $path]} { fail "missing file $path" }
}

foreach lib $::env(ALONE_LIBS) { read_liberty $lib }
read_verilog $::env(ALONE_NETLIST)
link_design $::env(ALONE_DESIGN)
if {$spef ne ""} { read_spef $spef }

set ::clock_tree_built 1
read_sdc $::env(ALONE_SDC)
set_propagated_clock [all_clocks]

# Infinite slack marks a port with no timed path.
set clock_ports {}
if {[info exists ::env(ALONE_CLOCK_PORTS)]} { set clock_ports $::env(ALONE_CLOCK_PORTS) }
set out [open $::env(ALONE_OUT) w]
puts $out "port\tdirection\tsetup_ps\thold_ps"
foreach port [get_ports *] {
  if {[get_name $port] in $clock_ports} continue
  set row [list [get_name $port] [get_property $port direction]]
  foreach kind {slack_max slack_min} {
    set value [get_property $port $kind]
    lappend row [expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : "-"}]
  }
  puts $out [join $row \t]
}
close $out
puts "ALONE_TIMING_DONE $::env(ALONE_OUT)"
