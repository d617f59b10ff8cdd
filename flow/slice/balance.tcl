# ============================================================================
# balance.tcl : clock arrivals evened out by threshold swaps on the tree
# ============================================================================

# The trunk is routed on M5 and M6 under a wide rule that the tree builder
# did not see, and branches of the routed tree came out up to 20 ps early or
# late. Each tree buffer, branches first and leaves last, takes the threshold
# flavour (L, R or SL) that brings the mean arrival of the sinks below it
# nearest the mean of all registers at both corners. The flavours share one
# layout, so the routed wires stay as they are.

set block [ord::get_db_block]

# Clock gates pass the clock on like buffers here.
proc clock_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return "NULL" }
  if {[string match ICG* [$master getName]]} { return [$inst findITerm GCLK] }
  if {[$master isSequential]} { return "NULL" }
  return [$inst findITerm Y]
}

# Midpoint of early and late arrival at a pin, by scene.
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  return [expr {($early + $late) / 2.0}]
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Buffers by depth, each with the sink pins below it.
set level [list [$block findNet clk]]
set depth 0
set buffers {}
set parent_of {}
while {[llength $level]} {
  set next {}
  foreach net $level {
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set output [clock_output $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      dict set buffers [$inst getName] $depth
      lappend next [$output getNet]
    }
  }
  set level $next
  incr depth
}

proc sinks_below {block name} {
  set sinks {}
  set front [list [[clock_output [$block findInst $name]] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set output [clock_output [$pin getInst]]
        if {$output ne "NULL"} {
          if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
        } else {
          lappend sinks [string map {\\ {}} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
        }
      }
    }
    set front $next
  }
  return $sinks
}

set scenes {slow fast}
set swaps 0
for {set step 1} {$step < $depth} {incr step} {
  # Mean register arrival by scene, macros left out
  set arrival {}
  set register_mean {}
  foreach scene $scenes {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set name [get_full_name $pin]
      set time [clock_arrival $pin $scene]
      if {$time eq ""} continue
      dict set arrival $scene $name $time
      if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
      set sum [expr {$sum + $time}]
      incr count
    }
    dict set register_mean $scene [expr {$sum / $count}]
  }

  dict for {name at} $buffers {
    if {$at != $step} continue
    set sinks [sinks_below $block $name]
    if {![llength $sinks]} continue
    set offset {}
    foreach scene $scenes {
      set sum 0.0
      foreach sink $sinks { set sum [expr {$sum + [dict get $arrival $scene $sink]}] }
      dict set offset $scene [expr {$sum / [llength $sinks] - [dict get $register_mean $scene]}]
    }

    set inst    [$block findInst $name]
    set current [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $current -> stem flavour]} continue
    set output  [get_pins $name/[[[clock_output $inst] getMTerm] getName]]
    set before  {}
    foreach scene $scenes { dict set before $scene [clock_arrival $output $scene] }

    set best $current
    set best_cost inf
    foreach choice {L R SL} {
      set cell [get_lib_cells -quiet */$stem$choice]
      if {![llength $cell]} continue
      replace_cell $name $cell
      set cost 0.0
      foreach scene $scenes {
        set shift [expr {[clock_arrival $output $scene] - [dict get $before $scene]}]
        set cost [expr {max($cost, abs([dict get $offset $scene] + $shift))}]
      }
      if {$cost < $best_cost - 0.5 || ($choice eq $flavour && $cost < $best_cost + 0.5)} {
        set best $stem$choice
        set best_cost $cost
      }
    }
    replace_cell $name [get_lib_cells */$best]
    if {$best ne $current} { incr swaps }
  }
}
puts "Balance: $swaps tree buffers changed their flavour"
