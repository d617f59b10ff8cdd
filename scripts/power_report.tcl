# ============================================================================
# power_report.tcl : instance power of a routed netlist under one activity
# ============================================================================

foreach file $::env(POWER_LIBS) {
  read_liberty $file
}
foreach file $::env(POWER_BLOCK_NETLISTS) {
  read_verilog $file
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
foreach {instance file} $::env(POWER_BLOCK_SPEFS) {
  read_spef -path $instance $file
}
set_propagated_clock [all_clocks]

set out $::env(POWER_OUT)

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Partition instances hold cells, so only leaf instances are counted.
set instances {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf]} {
    lappend instances $inst
  }
}
foreach inst $instances {
  set clock_in($inst) 0
  set outputs 0
  set clocked 0
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    set on_clock [expr {[get_property $pin clocks] ne ""}]
    if {$direction eq "input" && $on_clock} {
      set clock_in($inst) 1
    } elseif {$direction eq "output" && [$pin net] ne "NULL"} {
      incr outputs
      incr clocked $on_clock
    }
  }
  set clock_out($inst) [expr {$outputs > 0 && $clocked == $outputs}]
}

# OpenSTA gives the pins that a clock reaches through buffers and inverters
# the clock's own activity and ignores a figure set on them, so a stopped
# clock would still count as running. The clocks are deleted once the
# network is marked, and every net takes the simulated activity. The SDC's
# drivers and loads stay.
delete_clock -all

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
set table [open $::env(POWER_ACTIVITY)]
gets $table header
if {$header ne "net\ttoggles\thigh\tunknown\tdensity\tduty"} {
  puts "POWER ERROR: $::env(POWER_ACTIVITY) starts with an unknown header"
  exit 1
}
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set activity([lindex $fields 0]) [list [lindex $fields 4] [lindex $fields 5]]
}
close $table

set missing [open $out/missing.txt w]
set driven 0
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set net [$pin net]
  if {$net eq "NULL" || [$pin is_hierarchical]} {
    continue
  }
  incr driven
  set name [get_full_name $net]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    sta::set_power_pin_activity $pin $density $duty
  } else {
    puts $missing $name
  }
}
foreach port [all_inputs] {
  incr driven
  set name [get_full_name $port]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    sta::set_power_input_port_activity $port $density $duty
  } else {
    puts $missing $name
  }
}
close $missing
set file [open $out/driven.txt w]
puts $file $driven
close $file

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
set scene [sta::cmd_scene]
set file [open $out/instances.tsv w]
puts $file [join {instance cell clock_in clock_out internal_w switching_w leakage_w total_w} \t]
foreach inst $instances {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $file [join [list [get_full_name $inst] [get_property $inst ref_name] $clock_in($inst) $clock_out($inst) \
                      $internal $switching $leakage $total] \t]
}
close $file

report_power -digits 6 > $out/report_power.txt
puts "POWER DONE"
