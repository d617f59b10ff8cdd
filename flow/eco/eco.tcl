# ============================================================================
# eco.tcl : functional ECO on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block   [ord::get_db_block]
set db      [ord::get_db]
set micron  [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set prefix  $::env(ECO_PREFIX)
set scan_index 0

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_filler {inst} {
  string match {FILLER*} [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------
set added   {}
set flops   {}
set pins    {}
set removed {}
set handle [open $::env(ECO_CHANGES)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell    { lappend added [lrange $fields 1 2] }
    pin     { lappend pins [lrange $fields 1 3] }
    remove  { lappend removed [lindex $fields 1] }
    default { utl::error FLW 60 "change list: cannot read '$line'" }
  }
}
close $handle
puts "ECO: [llength $added] cells to add, [llength $removed] to remove, [llength $pins] pins to connect"

# The router's incremental mode records every net changed from here on.
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# New registers become scan flops, like every clk register of the top.
set ::touched [dict create]
foreach entry $added {
  lassign $entry name master_name
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} {
    set master_name SDFHx${drive}_$flavour
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 61 "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {[$master isSequential]} {
    lappend flops $inst
  }
}

foreach entry $pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 62 "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [find_net $block $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] 1
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

foreach name $removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 63 "no instance $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

# Nets that the removed cells alone used
set dead 0
foreach name [dict keys $touched] {
  set net [find_net $block $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dead
  }
}
puts "ECO: $dead nets left without pins removed"

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------
# Each new flop takes the clock net of the nearest clk register, which is a
# leaf of the register tree, and joins the scan chain behind that register.
set enable [[$block findBTerm scan_en] getNet]
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]] && [$inst isPlaced]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [string match *_clk_registers [$clock getName]]
        && ![string match *csr_clk_registers [$clock getName]]} {
      lappend registers $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells it joins. Cells that
# join only new cells take their place once those have one.
set pending [lmap entry $added {$block findInst [lindex $entry 0]}]
for {set pass 0} {[llength $pending] && $pass < 20} {incr pass} {
  set left {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [$cell isPlaced]} {
          lassign [center $cell] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      lappend left $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set pending $left
}
if {[llength $pending]} {
  utl::error FLW 64 "[llength $pending] new cells join no placed cell"
}

foreach flop $flops {
  lassign [center $flop] x y
  set best ""
  set distance 0
  foreach register $registers {
    lassign [center $register] rx ry
    set d [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $register
      set distance $d
    }
  }
  set clock [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $enable
  dict set touched [$clock getName] 1

  # Into the chain just ahead of that register: its scan input, which may
  # come through hold buffers, now comes from the new flop.
  set scan_input [$best findITerm SI]
  set output [$scan_input getNet]
  if {$output eq "NULL"} {
    utl::error FLW 65 "[$best getName] has no scan input"
  }
  [$flop findITerm SI] connect $output
  $scan_input disconnect
  set chained [[$flop findITerm QN] getNet]
  if {$chained eq "NULL"} {
    set chained [odb::dbNet_create $block ${prefix}_scan[incr scan_index]]
    [$flop findITerm QN] connect $chained
  }
  $scan_input connect $chained
  dict set touched [$output getName] 1
  dict set touched [$chained getName] 1
  puts "ECO: [$flop getName] clocked from [$clock getName], scan ahead of [$best getName]"
}

# Fillers give way around the new cells; everything else stays where it is.
set margin [expr {8 * $micron}]
set area_x0 ""
foreach entry $added {
  lassign [center [$block findInst [lindex $entry 0]]] x y
  if {$area_x0 eq ""} {
    lassign [list $x $y $x $y] area_x0 area_y0 area_x1 area_y1
  }
  set area_x0 [expr {min($area_x0, $x)}]
  set area_y0 [expr {min($area_y0, $y)}]
  set area_x1 [expr {max($area_x1, $x)}]
  set area_y1 [expr {max($area_y1, $y)}]
}
set area [list [expr {$area_x0 - $margin}] [expr {$area_y0 - $margin}] \
               [expr {$area_x1 + $margin}] [expr {$area_y1 + $margin}]]
set fillers 0
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    lassign [center $inst] x y
    if {$x >= [lindex $area 0] && $x <= [lindex $area 2] && $y >= [lindex $area 1] && $y <= [lindex $area 3]} {
      odb::dbInst_destroy $inst
      incr fillers
    }
  }
}
puts [format "ECO: %d fillers removed in %.1f x %.1f um at (%.1f, %.1f)" $fillers \
        [expr {([lindex $area 2] - [lindex $area 0]) / double($micron)}] \
        [expr {([lindex $area 3] - [lindex $area 1]) / double($micron)}] \
        [expr {[lindex $area 0] / double($micron)}] [expr {[lindex $area 1] / double($micron)}]]

set new_cells [lmap entry $added {$block findInst [lindex $entry 0]}]

# Every gap between placed cells is one to three sites wide, the placement
# padding of the top's flow, so a new cell finds no free site of its width.
# Logic cells within a few sites of a new cell's place may therefore shift
# along their row to make room; everything else, the clock tree included,
# stays locked, and each cell that moves is counted.
set shifted_cells [dict create]

proc touch {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set ::touched [$net getName] 1
    }
  }
}

proc legalize {cells} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set reach_x [expr {2 * $micron}]
  set reach_y [expr {$micron / 2}]
  set windows [lmap inst $cells {center $inst}]
  set locked {}
  set movable {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[lsearch -exact $cells $inst] >= 0 || $status ni {PLACED FIRM}} {
      continue
    }
    set free 0
    if {![is_filler $inst] && [[$inst getMaster] getType] eq "CORE" && ![string match clk* [$inst getName]]} {
      lassign [center $inst] x y
      foreach window $windows {
        if {abs($x - [lindex $window 0]) <= $reach_x && abs($y - [lindex $window 1]) <= $reach_y} {
          set free 1
          break
        }
      }
    }
    if {$free && $status eq "PLACED"} {
      lappend movable [list $inst [$inst getLocation]]
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst $status]
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  set shifted 0
  foreach entry $movable {
    lassign $entry inst location
    if {[$inst getLocation] ne $location} {
      incr shifted
      dict set ::shifted_cells [$inst getName] 1
      touch $inst
    }
  }
  foreach inst $cells {
    touch $inst
  }
  puts "ECO: [llength $cells] cells placed, [llength $movable] free to shift, $shifted shifted"
}

# Wires of every changed net are taken up, so that the router lays them anew.
proc reroute {} {
  set block [ord::get_db_block]
  set count 0
  foreach name [dict keys $::touched] {
    set net [find_net $block $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  puts "ECO: $count nets to route"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
}

proc extract {} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    puts [format "ECO: %-5s setup worst %9.2f ps  hold worst %9.2f ps" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

set new_cells [lmap entry $added {$block findInst [lindex $entry 0]}]
legalize $new_cells

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
reroute
extract

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repair runs on extracted wires. On release 1.1 sign-off read setup 4.6 ps
# worse than this extraction and hold 6 ps better, hence the margins; every
# endpoint that the change left alone had at least 8 ps of setup here. Repair buffers and resized
# cells are then placed like the new cells and routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# Repair never touches the clock tree: left free, it moved trunk buffers.
# The new flops load three leaves of the register tree, which moves the
# arrival that the port budgets count from by a few ps, so the repair is
# left free elsewhere and mends the port paths that this moves.
set held {}
foreach inst [$block getInsts] {
  if {[string match clk* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin 8
repair_timing -hold -hold_margin 4
foreach inst $held {
  $inst setDoNotTouch 0
}
set repaired {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend repaired $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
    incr resized
  }
}
puts "ECO: repair added [expr {[llength $repaired] - $resized}] cells and resized $resized"
if {[llength $repaired]} {
  legalize $repaired
  reroute
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "ECO: [dict size $shifted_cells] cells of the routed top shifted in their rows"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
extract

set handle [open $reports/eco_timing.rpt w]
foreach scene {slow fast} {
  puts $handle [format "%-5s setup worst %9.2f ps  tns %11.2f ps  hold worst %9.2f ps" $scene \
                  [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
                  [worst_slack -min -corner $scene]]
}
close $handle
puts [exec cat $reports/eco_timing.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/eco_hold.rpt
report_checks -path_delay min_max -through [get_pins -of_objects [get_cells ${prefix}_*]] \
  -group_path_count 10 > $reports/eco_new_cells.rpt

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
