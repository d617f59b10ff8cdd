# ============================================================================
# floorplan.tcl : die and core of bonaire_top from the slice outline
# ============================================================================
# Sourced before initialize_floorplan, which then takes DIE_AREA and CORE_AREA.

source $::env(TOP_FLOW_DIR)/plan.tcl

set slice [[ord::get_db] findMaster bonaire_slice]
if {$slice eq "NULL"} {
  utl::error FLW 1 "bonaire_slice has no LEF view"
}
set slice_width  [::plan::microns [$slice getWidth]]
set slice_height [::plan::microns [$slice getHeight]]

# Two columns of four slices around the spine, the north strip above them
set core_width  [expr {2 * $::plan::edge + 2 * $slice_width + $::plan::spine - 2 * $::plan::core_margin}]
set core_height [expr {$::plan::north + 4 * $slice_height + 3 * $::plan::channel + $::plan::south
                       - 2 * $::plan::core_margin}]

set core_width  [::plan::snap_up $core_width  $::plan::site_width]
set core_height [::plan::snap_up $core_height $::plan::row_height]

set die_width  [expr {$core_width  + 2 * $::plan::core_margin}]
set die_height [expr {$core_height + 2 * $::plan::core_margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $::plan::core_margin $::plan::core_margin \
                        [expr {$die_width - $::plan::core_margin}] [expr {$die_height - $::plan::core_margin}]]

puts [format "Slice outline %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $die_width $die_height]

# The stock floorplan step repairs timing before any stage bars cells, so the
# barred cells are set here, ahead of it.
set_dont_use $::env(DONT_USE_CELLS)
