# ============================================================================
# macros.tcl : SRAM rows in facing pairs
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# SRAMs by way
# ----------------------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  if {![regexp {way\w*\\?\[(\d+)\\?\]} [$inst getName] -> way]} {
    utl::error FLW 911 "SRAM [$inst getName] carries no way index in its hierarchy."
  }
  if {[dict exists $srams $way]} {
    utl::error FLW 912 "Way $way holds two SRAMs: [[dict get $srams $way] getName] and [$inst getName]."
  }
  dict set srams $way $inst
}
set ways [dict size $srams]
if {$ways == 0} { utl::error FLW 913 "No $::env(SRAM_MASTER) found." }

set sample      [[lindex [dict values $srams] 0] getMaster]
set sram_width  [expr {double([$sample getWidth]) / $dbu}]
set sram_height [expr {double([$sample getHeight]) / $dbu}]
set per_row     [expr {($ways + 1) / 2}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The lower half of the ways fills the north row, the rest the south row. In
# each pair the west SRAM is mirrored so that both face the way unit column.
foreach way [lsort -integer [dict keys $srams]] {
  set inst   [dict get $srams $way]
  set slot   [expr {$way % $per_row}]
  set pair   [expr {$slot / 2}]
  set side   [expr {$slot % 2}]
  set x      [expr {$pair * (2 * $sram_width + $::env(SLICE_COLUMN)) + $side * ($sram_width + $::env(SLICE_COLUMN))}]
  set y      [expr {$way < $per_row ? $height - $sram_height : 0.0}]
  set orient [expr {$side == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  puts "Way $way: [$inst getName] at [format %.3f $x] [format %.3f $y] $orient"
}
