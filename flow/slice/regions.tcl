# ============================================================================
# regions.tcl : media queue at the west end of the channel
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
lassign $::env(MACRO_ROWS_HALO_Y) halo

# ----------------------------------------------------------------------------
# Channel between the SRAM rows
# ----------------------------------------------------------------------------
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set low    [$die yMin]
set high   [$die yMax]
set east   [$die xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $middle} { set low  [expr {max($low, [$box yMax])}] }
  if {[$box yMin] >= $middle} { set high [expr {min($high, [$box yMin])}] }
  if {[$box xMin] < $dbu} { set east [expr {max($east, [$box xMax])}] }
}

# ----------------------------------------------------------------------------
# Media queue
# ----------------------------------------------------------------------------
# The queue and its output register stay beside the media pins, over the
# length of the first SRAM pair.
set reach  [expr {$east + round($::env(SLICE_COLUMN) * $dbu) + ($east - [$die xMin])}]
set region [odb::dbRegion_create $block media_queue]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$die xMin] [expr {$low + round($halo * $dbu)}] $reach [expr {$high - round($halo * $dbu)}]
set group  [odb::dbGroup_create $region media_queue]
set count  0
foreach inst [$block getInsts] {
  if {[string match u_media_queue.* [$inst getName]]} {
    $group addInst $inst
    incr count
  }
}
if {!$count} { utl::error FLW 941 "No cell of u_media_queue found." }
puts "Media queue: $count cells in [format %.2f [expr {double($reach) / $dbu}]] um of the channel"
