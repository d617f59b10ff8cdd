# ============================================================================
# port_paths.tcl : worst full path through given slice pins
# ============================================================================

proc fail {message} {
  puts "PORT_PATHS_ERROR $message"
  exit 1
}

foreach name {PORT_LIBS PORT_TOP_NETLIST PORT_TOP PORT_SDC PORT_TOP_SPEF PORT_INSTANCES PORT_PINS PORT_DELAY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

# Without a slice netlist the slice is timed from its Liberty view in
# PORT_LIBS, as the top's own flow sees it.
set block_netlist [expr {[info exists ::env(PORT_BLOCK_NETLIST)] ? $::env(PORT_BLOCK_NETLIST) : ""}]
set block_spef [expr {[info exists ::env(PORT_BLOCK_SPEF)] ? $::env(PORT_BLOCK_SPEF) : ""}]
if {$block_netlist ne "" && $block_spef eq ""} { fail "PORT_BLOCK_SPEF is not set" }
foreach path [concat $::env(PORT_LIBS) $block_netlist $::env(PORT_TOP_NETLIST) $::env(PORT_SDC) $block_spef \
                     $::env(PORT_TOP_SPEF)] {
  if {![file exists $path]} { fail "missing file $path" }
}
if {$::env(PORT_DELAY) ni {max min}} { fail "PORT_DELAY is $::env(PORT_DELAY), not max or min" }

# ----------------------------------------------------------------------------
# Both levels, linked at the top
# ----------------------------------------------------------------------------
foreach lib $::env(PORT_LIBS) { read_liberty $lib }
if {$block_netlist ne ""} { read_verilog $block_netlist }
read_verilog $::env(PORT_TOP_NETLIST)
link_design $::env(PORT_TOP)

read_spef $::env(PORT_TOP_SPEF)
foreach instance $::env(PORT_INSTANCES) {
  if {[get_cells -quiet $instance] eq ""} { fail "no instance $instance in $::env(PORT_TOP)" }
  if {$block_netlist ne ""} { read_spef -path $instance $block_spef }
}

# The SDC takes its port budgets from the built tree's mean arrival.
set ::clock_tree_built [expr {[info exists ::env(PORT_TREE)] && $::env(PORT_TREE)}]
read_sdc $::env(PORT_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# ----------------------------------------------------------------------------
# Worst path through each pin
# ----------------------------------------------------------------------------
foreach name $::env(PORT_PINS) {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { fail "no pin $name" }
  puts "PORT_PATH $name $::env(PORT_DELAY)"
  report_checks -through $pin -path_delay $::env(PORT_DELAY) -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
}
puts "PORT_PATHS_DONE"
