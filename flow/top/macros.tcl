# ============================================================================
# macros.tcl : slice placement in two columns around the spine
# ============================================================================

source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]

# Slices by master, so a renamed or missing copy stops the run
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bonaire_slice"} {
    lappend slices [$inst getName]
  }
}
if {[llength $slices] != 8} {
  utl::error FLW 2 "expected 8 copies of bonaire_slice, found [llength $slices]"
}

foreach site [::plan::slice_sites] {
  lassign $site name x y orientation
  if {$name ni $slices} {
    utl::error FLW 3 "no slice instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

foreach name $slices {
  [$block findInst $name] setPlacementStatus FIRM
}

foreach name [lsort $slices] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "%-9s %-3s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
          [::plan::microns [$box xMin]] [::plan::microns [$box yMin]] \
          [::plan::microns [$box xMax]] [::plan::microns [$box yMax]]]
}
