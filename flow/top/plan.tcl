# ============================================================================
# plan.tcl : floorplan sizes shared by the top's hook scripts
# ============================================================================

namespace eval plan {
  # Sizes in um
  variable edge        8.0
  variable spine       54.0
  variable channel     12.0
  variable north       26.0
  variable south       8.0
  variable core_margin 1.08

  # ASAP7 placement grid
  variable site_width  0.054
  variable row_height  0.27
}

proc plan::snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc plan::snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc plan::microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# {name x y orientation} of each slice, lower left corner in um. Slices 0 to 3
# are the west column from north to south, 4 to 7 the east column mirrored.
proc plan::slice_sites {} {
  variable edge
  variable channel
  variable south
  variable core_margin
  variable site_width
  variable row_height

  set block  [ord::get_db_block]
  set slice  [[ord::get_db] findMaster bonaire_slice]
  set width  [microns [$slice getWidth]]
  set height [microns [$slice getHeight]]
  set die_width [microns [[$block getDieArea] xMax]]

  set west [expr {$core_margin + [snap_up [expr {$edge - $core_margin}] $site_width]}]
  set east [expr {$core_margin + [snap_down [expr {$die_width - $edge - $width - $core_margin}] $site_width]}]

  # South row first, so each channel rounds down to at most the plan
  set rows {}
  set y [expr {$core_margin + [snap_up [expr {$south - $core_margin}] $row_height]}]
  for {set row 3} {$row >= 0} {incr row -1} {
    set rows [linsert $rows 0 $y]
    set y [expr {$core_margin + [snap_down [expr {$y + $height + $channel - $core_margin}] $row_height]}]
  }

  set sites {}
  for {set index 0} {$index < 8} {incr index} {
    set row [expr {$index % 4}]
    if {$index < 4} {
      lappend sites [list u_slice$index $west [lindex $rows $row] R0]
    } else {
      lappend sites [list u_slice$index $east [lindex $rows $row] MY]
    }
  }
  return $sites
}
