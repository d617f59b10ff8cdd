# ============================================================================
# pins.tcl : slice pins by edge
# ============================================================================

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Track positions of a layer across the die, in um.
proc layer_tracks {block layer axis} {
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set dbu  [$block getDbUnitsPerMicron]
  set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [lmap position $positions { expr {double($position) / $dbu} }]
}

proc nearest {positions target} {
  set best [lindex $positions 0]
  foreach position $positions {
    if {abs($position - $target) < abs($best - $target)} { set best $position }
  }
  return $best
}

proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set pattern [string map {\[ \\[ \] \\]} $pattern]
    set found [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    if {![llength $found]} { utl::error FLW 921 "No pin matches $pattern." }
    lappend names {*}$found
  }
  return $names
}

set layer_v [$tech findLayer M5]
set pin_length 0.2

# ----------------------------------------------------------------------------
# Spine side (east, M4)
# ----------------------------------------------------------------------------
# The clock sits at mid height, with the inputs from the spine above it and
# the configuration, scan and status below.
set above [pin_names {sreq_valid sreq_data[*]}]
set below [pin_names {cfg_enable cfg_threshold[*] cfg_shadow_base[*] rst_n
                      sreq_credit cmt_done cmt_early stat_* scan_en}]

# Chain 0 runs through the southern band of flops, so its pins come lowest.
set chains [llength [pin_names {scan_in[*]}]]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  lappend below "scan_out\[$chain\]" "scan_in\[$chain\]"
}

set east_pitch 0.96

set tracks_h [layer_tracks $block M4 y]
set middle [nearest $tracks_h [expr {$height / 2.0}]]
place_pin -pin_name clk -layer M4 -location [list $width $middle] -pin_size [list $pin_length 0.024] -force_to_die_boundary
set index 0
foreach name $above {
  incr index
  set y [nearest $tracks_h [expr {$middle + $index * $east_pitch}]]
  place_pin -pin_name $name -layer M4 -location [list $width $y] -pin_size [list $pin_length 0.024] -force_to_die_boundary
}
set index 0
foreach name $below {
  incr index
  set y [nearest $tracks_h [expr {$middle - $index * $east_pitch}]]
  place_pin -pin_name $name -layer M4 -location [list $width $y] -pin_size [list $pin_length 0.024] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Media side (west, M4)
# ----------------------------------------------------------------------------
# The media pins sit in the channel between the SRAM rows, found from the
# SRAMs placed along the west edge.
set channel_low  0.0
set channel_high $height
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] > $dbu} continue
  set low  [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  if {$high <= $height / 2.0} { set channel_low  [expr {max($channel_low, $high)}] }
  if {$low  >= $height / 2.0} { set channel_high [expr {min($channel_high, $low)}] }
}

set media [pin_names {media_valid media_cmd[*] media_credit}]
set candidates [lmap y $tracks_h { expr {$y > $channel_low + 0.5 && $y < $channel_high - 0.5 ? $y : [continue]} }]
set step [expr {max(1, [llength $candidates] / [llength $media])}]
set step [expr {min($step, 2)}]
set first [expr {([llength $candidates] - $step * ([llength $media] - 1)) / 2}]
if {$first < 0} { utl::error FLW 922 "The channel holds [llength $candidates] M4 tracks, too few for [llength $media] media pins." }
set index 0
foreach name $media {
  set y [lindex $candidates [expr {$first + $index * $step}]]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size [list $pin_length 0.024] -force_to_die_boundary
  incr index
}

# ----------------------------------------------------------------------------
# Pass-through bus (north and south, M5)
# ----------------------------------------------------------------------------
# Each bit enters and leaves at the same x, on an M5 track clear of the straps
# by the spacing of wide metal, or the pin placer moves one end of the bit.
set straps {}
set strap_width 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer_v} continue
      lappend straps [list [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire xMax]) / $dbu}]]
      set strap_width [expr {max($strap_width, [$wire getDX])}]
    }
  }
}
set clearance [expr {double([$layer_v getSpacing $strap_width]) / $dbu + double([$layer_v getWidth]) / $dbu / 2.0}]

set free {}
foreach x [layer_tracks $block M5 x] {
  if {$x < $clearance || $x > $width - $clearance} continue
  set clear 1
  foreach strap $straps {
    lassign $strap low high
    if {$x > $low - $clearance && $x < $high + $clearance} { set clear 0; break }
  }
  if {$clear} { lappend free $x }
}

set bits_in  [pin_names {pt_in[*]}]
set bits_out [pin_names {pt_out[*]}]
set count    [llength $bits_in]
if {[llength $free] < $count} { utl::error FLW 923 "Only [llength $free] free M5 tracks for $count pass-through bits." }
for {set bit 0} {$bit < $count} {incr bit} {
  set x [lindex $free [expr {int(($bit + 0.5) * [llength $free] / $count)}]]
  place_pin -pin_name pt_in\[$bit\]  -layer M5 -location [list $x $height] -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  place_pin -pin_name pt_out\[$bit\] -layer M5 -location [list $x 0]       -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}
puts "Pass-through bits on [llength $free] free M5 tracks, mean pitch [format %.3f [expr {$width / $count}]] um"
