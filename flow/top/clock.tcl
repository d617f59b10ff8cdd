# ============================================================================
# clock.tcl : clock arrival measures and delay pads of the top
# ============================================================================

namespace eval clock {
  variable pad_cell BUFx4_ASAP7_75t_L
  variable pad_ps   20.0

  # On a routed layout pads are not added, only tuned, and the timer keeps
  # the extracted parasitics.
  variable routed 0
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# A pin counts at the midpoint of its early and late rising arrival, as the
# port budgets do. Returns {early late} of one pin, or {} if it has none.
proc clock::arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\((?:csr_)?clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  list $early $late
}

proc clock::mean {pins scene} {
  set sum 0.0
  set count 0
  set low inf
  set high -inf
  foreach pin $pins {
    set pair [arrival $pin $scene]
    if {![llength $pair]} {
      continue
    }
    set value [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    set sum [expr {$sum + $value}]
    incr count
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  if {!$count} {
    utl::error FLW 41 "no clock arrival at [llength $pins] pins"
  }
  list [expr {$sum / $count}] $low $high $count
}

# Clock pins of the registers below a net, through buffers and inverters
proc clock::register_pins {net_name} {
  set block [ord::get_db_block]
  set front [list [$block findNet $net_name]]
  set pins {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        } else {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Slice insertion
# ----------------------------------------------------------------------------
# Midpoint of the slice view's shortest and longest clock tree path at a
# clock pin slew, read from the Liberty file that the scene loads.
proc clock::slice_insertion {scene slew} {
  set file [expr {$scene eq "slow" ? $::env(TOP_SLICE_SLOW_LIB) : $::env(TOP_SLICE_FAST_LIB)}]
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {pin\("clk"\)(.*?)\n    pin\(} $text -> body]} {
    utl::error FLW 42 "$file has no clk pin"
  }
  set values {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;.*?cell_rise\\((\\w+)\\) \{\\s*values\\(\"(\[^\"\]+)\"\\)" \
            $body -> template row]} {
      utl::error FLW 43 "$file has no ${kind}_clock_tree_path at clk"
    }
    regexp "lu_table_template\\($template\\) \{.*?index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
    lappend values [interpolate [split $index ,] [split $row ,] $slew]
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

proc clock::interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$x <= [lindex $xs [expr {$i + 1}]]} {
      break
    }
  }
  set i [expr {min($i, $last - 1)}]
  lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
  lassign [lrange $ys $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc clock::slew {pin scene} {
  with_output_to_variable text { report_slews -scene $scene $pin }
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if {![llength $values]} {
    return 0.0
  }
  tcl::mathfunc::max {*}$values
}

# Mean arrival at the slices' own registers: pin arrival plus insertion
proc clock::slice_registers {scene} {
  set sum 0.0
  foreach pin [get_pins u_slice*/clk] {
    set pair [arrival $pin $scene]
    set value [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    set sum [expr {$sum + $value + [slice_insertion $scene [slew $pin $scene]]}]
  }
  expr {$sum / [llength [get_pins u_slice*/clk]]}
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------
# Delay buffers stand before one load pin (INSTANCE/PIN) and are named after
# a prefix. More go in, beside the load, until the mean arrival at the pins
# is within half a pad of the target; then single pads change threshold
# voltage, which moves no cell and no wire, until it is within a few ps.
# With a second target at FF the pads are SLVT, whose FF delay is the
# largest share of their SS delay, and the threshold voltages are chosen for
# the worse of the two corners.
proc clock::pad {load pins target scene prefix {fast_target {}}} {
  variable pad_cell
  variable pad_ps
  variable routed
  set cell [expr {$fast_target eq {} ? $pad_cell : "BUFx4_ASAP7_75t_SL"}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [split [lindex $load 0] /] inst_name pin_name
  lassign [[$block findInst $inst_name] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  set touched [[$block findInst $inst_name] isDoNotTouch]
  set added 0
  set step $pad_ps
  while {!$routed && $added < 40} {
    set mean [measure $pins $scene]
    if {$added && $mean > $last_mean} {
      set step [expr {$mean - $last_mean}]
    }
    if {$target - $mean <= $step / 2.0} {
      break
    }
    unset_dont_touch [get_cells $inst_name]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $load] -location $location \
                  -buffer_name ${prefix}_pad -net_name ${prefix}_pad_net]
    set_dont_touch $buffer
    if {$touched} {
      set_dont_touch [get_cells $inst_name]
    }
    set last_mean $mean
    incr added
  }
  if {$fast_target eq {}} {
    set mean [tune $prefix $pins $target $scene]
    puts [format "Clock: %s takes %d more pads, %d in all, mean %.1f ps against %.1f" $load $added \
            [llength [pads $prefix]] $mean $target]
  } else {
    lassign [tune_both $prefix $pins $target $fast_target] mean fast_mean
    puts [format "Clock: %s takes %d more pads, %d in all, mean %.1f ps against %.1f, at FF %.1f against %.1f" \
            $load $added [llength [pads $prefix]] $mean $target $fast_mean $fast_target]
  }
}

proc clock::pads {prefix} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}_pad* [$inst getName]]} {
      lappend names $inst
    }
  }
  return $names
}

proc clock::measure {pins scene} {
  variable routed
  if {!$routed} {
    if {[grt::have_routes]} {
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
  }
  lindex [mean $pins $scene] 0
}

proc clock::tune {prefix pins target scene} {
  set flavours {SL L R}
  set db [ord::get_db]
  set mean [measure $pins $scene]
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst [pads $prefix] {
      set gap [expr {$target - $mean}]
      if {abs($gap) < 2.0} {
        return $mean
      }
      set name [[$inst getMaster] getName]
      regexp {^(.*_)([A-Z]+)$} $name -> stem flavour
      set index [expr {[lsearch $flavours $flavour] + ($gap > 0 ? 1 : -1)}]
      if {$index < 0 || $index >= [llength $flavours]} {
        continue
      }
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster $stem[lindex $flavours $index]]
      set trial [measure $pins $scene]
      if {abs($target - $trial) < abs($gap)} {
        set mean $trial
      } else {
        $inst swapMaster [$db findMaster $name]
      }
      $inst setDoNotTouch 1
    }
  }
  return $mean
}

# The same at both corners: a swap stands if it lowers the larger of the two
# gaps.
proc clock::tune_both {prefix pins slow_target fast_target} {
  set flavours {SL L R}
  set db [ord::get_db]
  set slow [measure $pins slow]
  set fast [lindex [mean $pins fast] 0]
  set worst [expr {max(abs($slow_target - $slow), abs($fast_target - $fast))}]
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst [pads $prefix] {
      if {$worst < 2.0} {
        return [list $slow $fast]
      }
      set name [[$inst getMaster] getName]
      regexp {^(.*_)([A-Z]+)$} $name -> stem flavour
      foreach step {1 -1} {
        set index [expr {[lsearch $flavours $flavour] + $step}]
        if {$index < 0 || $index >= [llength $flavours]} {
          continue
        }
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster $stem[lindex $flavours $index]]
        set trial_slow [measure $pins slow]
        set trial_fast [lindex [mean $pins fast] 0]
        set trial [expr {max(abs($slow_target - $trial_slow), abs($fast_target - $trial_fast))}]
        $inst setDoNotTouch 1
        if {$trial < $worst} {
          lassign [list $trial_slow $trial_fast $trial] slow fast worst
          break
        }
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster $name]
        $inst setDoNotTouch 1
      }
    }
  }
  list $slow $fast
}

# Input pins of the tree below a register root net, past its pads, and the
# net that feeds them. The tree builder may split the root net itself.
proc clock::tree_input {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      utl::error FLW 44 "[$net getName] has no loads"
    }
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] > 1 || ![string match ${net_name}_pad* [$inst getName]]} {
      return [list [lmap iterm $loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] \
                [$net getName]]
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# Branches of a register tree that run early against their siblings take
# pads at their input, from the root down to the given depth. The tree
# builder balances on placement estimates, and on the global route its
# north branch, short wires alone, came 25 ps ahead of the spine's.
proc clock::level {net_name depth scene} {
  if {$depth <= 0} {
    return
  }
  set block [ord::get_db_block]
  set children {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set pins [register_pins [$output getName]]
    if {[llength $pins]} {
      lappend children [list [$inst getName] [$output getName] $pins [lindex [mean $pins $scene] 0]]
    }
  }
  if {[llength $children] > 1} {
    set latest [tcl::mathfunc::max {*}[lmap child $children {lindex $child 3}]]
    foreach child $children {
      lassign $child name output pins mean
      if {$latest - $mean > 10.0} {
        pad $name/A $pins $latest $scene $name
      }
    }
  }
  foreach child $children {
    level [lindex $child 1] [expr {$depth - 1}] $scene
  }
}

# The slices' clock pins at their planned arrival less the trunk's lag at
# sign-off, then both register trees at the mean arrival of the slices' own
# registers plus the lead, at SS and at FF. The top's inputs and outputs to
# the media ports count from a top register and the slices' budgets from
# their own, so a tree balanced at SS alone moved the top 15 ps ahead of the
# slices at FF and took the room of those ports. Every fourth register
# stands for its tree while pads are set.
proc clock::balance {} {
  pad clk_trunk_0_buffer/A [get_pins u_slice*/clk] [expr {$::env(TOP_SLICE_ARRIVAL) - $::env(TOP_TRUNK_LAG)}] slow clk_trunk
  set target [expr {[slice_registers slow] + $::env(TOP_REGISTER_LEAD)}]
  set fast_target [expr {[slice_registers fast] + $::env(TOP_REGISTER_LEAD)}]
  foreach root {clk_registers csr_clk_registers} {
    lassign [tree_input $root] inputs feed
    if {[llength $inputs] == 1} {
      set tree [[ord::get_db_block] findInst [lindex [split [lindex $inputs 0] /] 0]]
      level [[[$tree findITerm Y] getNet] getName] 3 slow
    } else {
      level $feed 3 slow
    }
    set sample [lmap {pin skip1 skip2 skip3} [register_pins $root] {set pin}]
    pad $inputs $sample $target slow $root $fast_target
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc clock::report {} {
  set groups [list "slice pins" [get_pins u_slice*/clk] \
                   "clk registers" [register_pins clk_registers] \
                   "csr_clk registers" [register_pins csr_clk_registers]]
  foreach scene {slow fast} {
    foreach {label pins} $groups {
      lassign [mean $pins $scene] mean low high count
      puts [format "Clock %s: %-17s %5d pins, mean %6.1f ps, %6.1f to %6.1f, spread %5.1f" \
              $scene $label $count $mean $low $high [expr {$high - $low}]]
    }
    puts [format "Clock %s: slice registers        mean %6.1f ps" $scene [slice_registers $scene]]
  }
}
