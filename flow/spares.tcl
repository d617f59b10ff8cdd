# ============================================================================
# spares.tcl : spare-cell clusters among the registers
# ============================================================================

# Run after global placement: the clusters follow the registers' places, and
# detailed placement then legalizes the spares with the rest.
set block    [ord::get_db_block]
set db       [ord::get_db]
set dbu      [$block getDbUnitsPerMicron]
set clusters $::env(SPARE_CLUSTERS)
set tie_fanout 16

# Mix of one cluster
set mix {}
set table [open $::env(SPARE_TABLE)]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "master\t*" $line]} continue
  lassign [split $line "\t"] master count
  if {[$db findMaster $master] eq "NULL" || ![string is integer -strict $count]} {
    utl::error FLW 960 "spares: bad line in $::env(SPARE_TABLE): $line"
  }
  lappend mix $master $count
}
close $table
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Register places, scan flops and the reset synchronizers alike
set points {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set count [llength $points]
if {$count < $clusters} {
  utl::error FLW 961 "spares: $count registers for $clusters clusters"
}

proc spare_distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc spare_nearest {point centers} {
  set best 0
  set best_distance 1e12
  set index 0
  foreach center $centers {
    set distance [spare_distance $point $center]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

# Clusters of the register places: k-means seeded by the register nearest
# the mean and then each time by the farthest one. The cluster stands at the
# register nearest its mean, since a mean can fall on a macro.
proc spare_clusters {points clusters} {
  set count [llength $points]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set mean [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set centers [list [lindex $points [lindex [spare_nearest $mean $points] 0]]]
  while {[llength $centers] < $clusters} {
    set far_point ""
    set far_distance -1
    foreach point $points {
      set distance [lindex [spare_nearest $point $centers] 1]
      if {$distance > $far_distance} {
        set far_point $point
        set far_distance $distance
      }
    }
    lappend centers $far_point
  }

  # Lloyd iterations
  for {set round 0} {$round < 30} {incr round} {
    for {set k 0} {$k < $clusters} {incr k} {
      set cx($k) 0.0
      set cy($k) 0.0
      set cn($k) 0
    }
    foreach point $points {
      set k [lindex [spare_nearest $point $centers] 0]
      set cx($k) [expr {$cx($k) + [lindex $point 0]}]
      set cy($k) [expr {$cy($k) + [lindex $point 1]}]
      incr cn($k)
    }
    set moved 0.0
    set next {}
    for {set k 0} {$k < $clusters} {incr k} {
      set center [lindex $centers $k]
      if {$cn($k) > 0} {
        set center [list [expr {$cx($k) / $cn($k)}] [expr {$cy($k) / $cn($k)}]]
      }
      set moved [expr {max($moved, [spare_distance $center [lindex $centers $k]])}]
      lappend next $center
    }
    set centers $next
    if {$moved < 0.1} break
  }

  set sites {}
  foreach center $centers {
    lappend sites [lindex $points [lindex [spare_nearest $center $points] 0]]
  }
  set farthest 0.0
  set members [lrepeat $clusters 0]
  foreach point $points {
    lassign [spare_nearest $point $sites] k distance
    set farthest [expr {max($farthest, $distance)}]
    lset members $k [expr {[lindex $members $k] + 1}]
  }
  list $sites $farthest $members
}

# Clusters are added until every register lies within the reach of one
set reach $::env(SPARE_REACH)
while 1 {
  lassign [spare_clusters $points $clusters] sites farthest members
  puts [format "Spares: %d clusters leave a register %.1f um from the nearest" $clusters $farthest]
  if {$farthest <= $reach} break
  incr clusters
  if {$clusters > $count || $clusters > 64} {
    utl::error FLW 963 "spares: no set of up to $clusters clusters reaches every register within $reach um"
  }
}

# Reach of a second cluster, for a change that needs two
set second_farthest 0.0
foreach point $points {
  set distances {}
  foreach site $sites { lappend distances [spare_distance $point $site] }
  set second_farthest [expr {max($second_farthest, [lindex [lsort -real $distances] 1])}]
}

# Cells, ties and places
set clock_net [$block findNet $::env(SPARE_CLOCK)]
if {$clock_net eq "NULL"} {
  utl::error FLW 962 "spares: no clock net $::env(SPARE_CLOCK)"
}
set row_cells 10
for {set k 0} {$k < $clusters} {incr k} {
  lassign [lindex $sites $k] site_x site_y
  set spares {}
  set index 0
  foreach {master count} $mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_c${k}_$index]
      lappend spares $inst
      incr index
    }
  }

  set inputs {}
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type eq "POWER" || $type eq "GROUND" || ![$iterm isInputSignal]} continue
      if {$type eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
        continue
      }
      lappend inputs $iterm
    }
  }
  set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set inst [odb::dbInst_create $block $tie_master spare_c${k}_tie$tie]
    set net [odb::dbNet_create $block spare_c${k}_lo$tie]
    [$inst findITerm L] connect $net
    lappend spares $inst
  }
  set position 0
  foreach iterm $inputs {
    $iterm connect [$block findNet spare_c${k}_lo[expr {$position / $tie_fanout}]]
    incr position
  }
  for {set tie 0} {$tie < $ties} {incr tie} {
    [$block findNet spare_c${k}_lo$tie] setDoNotTouch 1
  }

  # A small block of rows at the site, which detailed placement legalizes
  set position 0
  foreach inst $spares {
    set column [expr {$position % $row_cells}]
    set row [expr {$position / $row_cells}]
    set x [expr {int(($site_x + ($column - $row_cells / 2) * 0.648) * $dbu)}]
    set y [expr {int(($site_y + ($row - 3) * 0.27) * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    incr position
  }
  puts [format "Spares: cluster %d at (%.1f, %.1f) um, %d cells, %d ties, %d inputs, %d registers nearest" \
          $k $site_x $site_y [expr {[llength $spares] - $ties}] $ties [llength $inputs] [lindex $members $k]]
}
global_connect
puts [format "Spares: %d clusters, farthest register %.1f um from its nearest cluster and %.1f um from its second" \
        $clusters $farthest $second_farthest]
