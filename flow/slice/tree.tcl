# ============================================================================
# tree.tcl : clock wire settings and SRAM clock pins before the tree
# ============================================================================

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of their way units. Each SRAM's clock gate comes off the clock
# net here and goes onto the register tree once it is built (cts.tcl), in
# place of a leaf buffer.
set block [ord::get_db_block]

# Spare cells keep the places that detailed placement gave them
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 951 "SRAM [$inst getName] has no clock net."
  }
  set gate ""
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal]} { set gate [$pin getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 953 "SRAM [$inst getName] is not clocked by a clock gate."
  }
  set gate_clock [$gate findITerm CLK]
  lappend ::sram_clocks [list $iterm $gate_clock]
  $gate_clock disconnect
}
puts "Tree: [llength $::sram_clocks] SRAM clock gates held off the tree"

# Register clock gates go to the middle of their registers, so that the tree
# builder meets them where their leaf clusters are.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach pin [$output getITerms] {
    if {![$pin isInputSignal]} continue
    if {[[[$pin getInst] getMaster] isBlock]} continue
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if {$sinks == 0} continue
  $inst setLocation [expr {int($sum_x / $sinks)}] [expr {int($sum_y / $sinks)}]
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
puts "Tree: $moved register clock gates placed among their registers"

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------
# Clock wires on M5 and M6 are widened and spaced apart. Twice the width is
# no legal width there (the width tables go 0.024, 0.12 on M5 and 0.032, 0.16
# on M6), and the router tapers an illegal one back to the least width, so the
# rule takes the next legal width with twice the spacing.
set_wire_rc -clock -layer M5
set_routing_layers -clock M5-M6
create_ndr -name clock_wide -width {M5 0.12 M6 0.16} -spacing {M5:M6 *2}
