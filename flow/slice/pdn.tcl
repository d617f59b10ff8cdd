# ============================================================================
# pdn.tcl : slice power grid with M6 supply pins
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------
# The M5 pairs stand 3.6 um apart. At the platform's 5.4 um the static drop
# read 2.5% of the supply, against the slice's share of 1%.
set strap_width   0.12
set strap_spacing 0.072
set strap_pitch   3.6
set strap_offset  0.3

define_pdn_grid -name slice -voltage_domains CORE -pins M6

add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# ----------------------------------------------------------------------------
# Row ends beside the SRAMs
# ----------------------------------------------------------------------------
# A row end that the regular pitch leaves over a micron from its nearest pair
# is fed from one side only, and the clock and repair buffers that gather at
# the SRAM corners made the worst drop there. Each such end gets a pair.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set pair  [expr {2 * $strap_width + $strap_spacing}]
set reach 1.0
set inset 0.3
lassign $::env(MACRO_ROWS_HALO_X) halo

set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box xMax]) / $dbu + $halo}]]
}
set rows {}
set start 0.0
foreach span [lsort -real -index 0 $blocked] {
  lassign $span low high
  if {$low > $start} { lappend rows [list $start $low] }
  set start [expr {max($start, $high)}]
}
if {$start < $width} { lappend rows [list $start $width] }

foreach row $rows {
  lassign $row low high
  if {$high - $low < 3 * $strap_pitch} continue
  set first [expr {$strap_offset + ceil(($low - $strap_offset) / $strap_pitch) * $strap_pitch}]
  set last  [expr {$strap_offset + floor(($high - $pair - $strap_offset) / $strap_pitch) * $strap_pitch + $pair}]
  set ends {}
  if {$first - $low > $reach} { lappend ends [expr {$low + $inset}] }
  if {$high - $last > $reach} { lappend ends [expr {$high - $inset - $pair}] }
  foreach x $ends {
    add_pdn_stripe -grid slice -layer M5 -width $strap_width -spacing $strap_spacing \
      -pitch $width -offset [format %.3f $x] -number_of_straps 1
    puts [format "Grid: M5 pair at %.3f um, row %.2f to %.2f um" $x $low $high]
  }
}

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The M5 straps run on over the SRAMs and take their M4 supply bands.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
