# ============================================================================
# tree.tcl : clock wire settings and SRAM clock pins before the tree
# ============================================================================

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of their way units. Their clock pins come off the clock net here
# and go onto the register tree once it is built (cts.tcl).
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 951 "SRAM [$inst getName] has no clock net."
  }
  lappend ::sram_clocks $iterm
  $iterm disconnect
}
puts "Tree: [llength $::sram_clocks] SRAM clock pins held off the tree"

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
