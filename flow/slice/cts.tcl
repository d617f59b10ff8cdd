# ============================================================================
# cts.tcl : SRAMs onto the tree, port budgets against it, repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM gets a leaf buffer of its own, a copy of the one that drives the
# register nearest its clock pin and fed from the same net, so that it sits
# at the depth of the registers without loading their leaf.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lassign [$pin getAvgXY] found x y
  lappend flops [list $x $y [$pin getNet]]
}

foreach iterm $::sram_clocks {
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

  set sram   [$iterm getInst]
  set way    [regsub -all {\W+} [$sram getName] _]
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_sram_$way]
  set net    [odb::dbNet_create $block clknet_sram_$way]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($sram_x)}] [expr {int($sram_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Tree: %s on %s beside %s, %.1f um from its nearest register" \
    [$sram getName] [$buffer getName] [$driver getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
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
