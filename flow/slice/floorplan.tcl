# ============================================================================
# floorplan.tcl : slice outline from the synthesized cell area
# ============================================================================

set block       [ord::get_db_block]
set db          [ord::get_db]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} { set site $found }
}
set dbu         [$block getDbUnitsPerMicron]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set sram        [$db findMaster $::env(SRAM_MASTER)]
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Area after the scan swap
# ----------------------------------------------------------------------------
# A flop counts at the size of its scan twin, which replaces it before placement.
set cell_area  0.0
set macro_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $::env(SRAM_MASTER)} { incr sram_count }
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_$flavour]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Two rows of SRAMs and the channel set the height. The width gives the
# starting utilization and is kept to a multiple of both the site and the M5
# pitch, so that mirrored copies stay on the grid of the top.
set height [expr {ceil((2 * $sram_height + $::env(SLICE_CHANNEL)) / $row_height - 1e-6) * $row_height}]
set width  [expr {($cell_area + $macro_area) / ($::env(SLICE_UTILIZATION) * $height)}]

set per_row     [expr {($sram_count + 1) / 2}]
set pairs       [expr {($per_row + 1) / 2}]
set sram_part   [expr {$per_row * $sram_width + $pairs * $::env(SLICE_COLUMN)}]
set least_strip 20.0
if {$width < $sram_part + $least_strip} {
  utl::warn FLW 901 "Outline width [format %.2f $width] um leaves no east strip, using [format %.2f [expr {$sram_part + $least_strip}]] um."
  set width [expr {$sram_part + $least_strip}]
}

set site_step [$site getWidth]
set m5_pitch  [[[$db getTech] findLayer M5] getPitch]
set step      $site_step
while {$step % $m5_pitch} { incr step $site_step }
set grid      [expr {double($step) / $dbu}]
set width     [format %.3f [expr {ceil($width / $grid - 1e-6) * $grid}]]
set height    [format %.3f $height]

# The outline is frozen with the RTL. A new synthesis only reports how far
# its own derivation has moved from it.
if {[info exists ::env(SLICE_OUTLINE)]} {
  lassign $::env(SLICE_OUTLINE) frozen_width frozen_height
  puts "Slice outline derived: $width x $height um, frozen: $frozen_width x $frozen_height um"
  set width  $frozen_width
  set height $frozen_height
}

set ::env(DIE_AREA)  "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"

puts "Slice outline: $width x $height um, SRAM part [format %.2f $sram_part] um, east strip [format %.2f [expr {$width - $sram_part}]] um"
puts "Slice area: cells [format %.1f $cell_area] um2 after scan, macros [format %.1f $macro_area] um2, utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]%"
