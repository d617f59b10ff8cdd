# ============================================================================
# cts.tcl : SRAMs onto the tree, port budgets against it, repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM's clock gate stands in for a leaf buffer. It is fed from the
# net that feeds the leaf buffer of the nearest ungated register, so that
# the SRAM is clocked at the depth of the registers.
# Only a register on a free-running leaf will do, so the tree is walked from
# the clock port through buffers alone.
set free_nets [dict create]
set front [list [$block findNet clk]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    dict set free_nets [$net getName] 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set master [[$pin getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      set output [[$pin getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
    }
  }
  set front $next
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match ICG* [$master getName]]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  if {![dict exists $free_nets [[$pin getNet] getName]]} continue
  lassign [$pin getAvgXY] found x y
  lappend flops [list $x $y [$pin getNet]]
}

foreach entry $::sram_clocks {
  lassign $entry iterm gate_clock
  lassign [$iterm getAvgXY] found sram_x sram_y
  set leaf ""
  set best inf
  foreach flop $flops {
    lassign $flop x y net
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best} {
      set best $distance
      set leaf $net
    }
  }

  set driver ""
  foreach pin [$leaf getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst] }
  }
  if {$driver eq ""} { utl::error FLW 952 "Leaf net [$leaf getName] has no driver." }
  set input [[$driver findITerm A] getNet]

  set gate [$gate_clock getInst]
  $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_GATE_MASTER)]
  $gate_clock connect $input
  $gate setLocation [expr {int($sram_x)}] [expr {int($sram_y)}]
  $gate setPlacementStatus PLACED
  puts [format "Tree: %s on gate %s beside %s, %.1f um from its nearest register" \
    [[$iterm getInst] getName] [$gate getName] [$driver getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement

estimate_parasitics -placement
repair_clock_tree -max_skew $::env(SLICE_CLOCK_SKEW)

# The wide rule goes on the trunk alone, the nets that drive no register or
# SRAM. On the leaf nets it added load unevenly and spread the arrivals.
set trunk {}
set front [list [$block findNet clk]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set leaf 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set master [[$pin getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        set leaf 1
      } else {
        set output [[$pin getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
    if {!$leaf} { lappend trunk $net }
  }
  set front $next
}
foreach net $trunk {
  assign_ndr -ndr clock_wide -net [$net getName]
}
puts "Tree: [llength $trunk] trunk nets on the wide rule"

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
# The SDC is read again once the tree exists, so that the port delays count
# from the mean arrival at the registers. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
estimate_parasitics -placement

# Repair may size the scan flops and spend area here. Budget version 2 leaves
# the pass-through and media outputs little more than the flop's own
# clock-to-output and one strong driver.
set_opt_config -area_per_period 20 -close_reachable 1
unset_dont_use [get_lib_cells */SDFH*]
repair_timing_helper
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_report.tcl]
report_metrics 4 "cts final"
