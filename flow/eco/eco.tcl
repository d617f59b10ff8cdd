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

# The flow's fill holds FILLER and DECAP cells, both of the class CORE SPACER.
proc is_filler {inst} {
  [$inst getMaster] isFiller
}

# Every placed cell of the routed top but the fill keeps its place.
set ::start [dict create]
foreach inst [$block getInsts] {
  if {![is_filler $inst] && [$inst isPlaced]} {
    dict set ::start [$inst getName] [$inst getLocation]
  }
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
  dict set touched [$clock getName] 1

  # The scan enable comes from that register's leaf of the scan_en tree.
  # Taken from the port net, its wire ran the length of the spine beside
  # the register tree's first branch and slowed that by 3 ps.
  set enable [[$best findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  dict set touched [$enable getName] 1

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

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# The fill around each new cell is taken out and the cell goes to a free site
# with every other cell LOCKED. Removing only the FILLER cells here once left
# the DECAP fill in place, and its 1 to 3 site holes held none of 22 new cells.
proc clear_fill {cells reach_x reach_y} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set gone [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set y1 [expr {[$box yMax] + $reach_y}]
    foreach y [dict keys $rows] {
      if {$y < $y0 || $y >= $y1} {
        continue
      }
      foreach entry [dict get $rows $y] {
        lassign $entry fx0 fx1 filler
        if {$fx1 > $x0 && $fx0 < $x1 && ![dict exists $gone $filler]} {
          dict set gone $filler 1
          odb::dbInst_destroy $filler
        }
      }
    }
  }
  return [dict size $gone]
}

proc place_locked {cells} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach inst $cells {
    dict set free [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {![dict exists $free [$inst getName]] && $status in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
      lappend held [list $inst $status]
    }
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

proc check_kept {step} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name] && [dict get $::start $name] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    utl::error FLW 66 "$step moved [llength $moved] cells of the routed top: [lrange $moved 0 9]"
  }
}

set reach_x [expr {5 * $micron}]
set reach_y [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set new_cells [lmap entry $added {$block findInst [lindex $entry 0]}]
puts "ECO: [clear_fill $new_cells $reach_x $reach_y] fill cells removed around the new cells"
place_locked $new_cells
check_kept "placement of the new cells"
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Wires of every changed net are taken up, so that the router lays them anew.
proc reroute {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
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

reroute [dict keys $::touched]
check_kept "routing"
extract

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repair runs on extracted wires. On release 1.1 sign-off read setup 4.6 ps
# worse than this extraction and hold 6 ps better, hence the margins.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# Repair is held to the paths through the change: the logic cones in front
# of and behind every net that it rerouted, up to registers, slices and the
# clock network. Every other cell and net is dont_touch for the call. Left
# free, repair resized port buffers of pass-through and scan outputs far
# from the change.
set scope [dict create]
set cone_nets [dict create]
foreach inst $new_cells {
  dict set scope [$inst getName] 1
}
foreach direction {OUTPUT INPUT} {
  set queue {}
  foreach name [dict keys $::touched] {
    set net [find_net $block $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend queue $net
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    dict set cone_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      # Behind the net: its loads; in front of it: its driver.
      if {[$iterm getIoType] eq $direction || [string match clk* [$inst getName]]
          || [$master isBlock] || [$master isSequential]} {
        continue
      }
      dict set scope [$inst getName] 1
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {[$other getIoType] eq $direction && $next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
          lappend queue $next
        }
      }
    }
  }
}

puts "ECO: repair held to [dict size $scope] cells and [dict size $cone_nets] nets"

# The repair's cell moves shifted clock buffers of the trunk and the
# register tree by 1 to 9 sites, dont_touch or not, and a cell sized up
# moves where it no longer fits. Setup repair may therefore only buffer and
# swap threshold voltages, which keeps each cell's width, and hold repair
# moves no cell and sizes none down.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $scope [$inst getName]] && ![is_filler $inst] && ![$inst isDoNotTouch]} {
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $cone_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    lappend held $net
  }
}
global_route -start_incremental

# Repair works from its worst endpoint and stops where that endpoint does
# not improve. A miss that the change does not reach, which the calls below
# may not touch, would stop it before the change's own paths: on the rebuilt
# top the flow's media_credit inputs did. Endpoints whose data nets lie
# outside the cones leave the repair's setup view for the calls.
set outside {}
foreach path [find_timing_paths -path_delay max -slack_max 8 -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$path pin]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || ![dict exists $cone_nets [get_full_name $net]]} {
    lappend outside $pin
  }
}
puts "ECO: [llength $outside] endpoints outside the change left out of setup repair"
if {[llength $outside]} {
  set_false_path -setup -to $outside
}

# The change's own cells come from the patched synthesis, whose OR chains
# can take the changed term first; on the top of release 1.3 one chain put
# 14 gates in front of an existing chain (-347 ps). These cells alone may be
# rebuilt and sized first, with every cell of the routed top held in place.
set frozen_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && ![is_filler $inst] && ![$inst isDoNotTouch]} {
    lappend frozen_cells [list $inst [$inst getPlacementStatus]]
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] in {PLACED FIRM}} { $inst setPlacementStatus LOCKED }
  }
}
foreach net $held {
  if {[$net isDoNotTouch] == 0 && [string match *dbNet* $net]} { $net setDoNotTouch 1 }
}
repair_timing -setup -setup_margin 8 -skip_placing_again
foreach entry $frozen_cells {
  lassign $entry inst status
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
}
check_kept "repair of the new cells"

foreach object $held {
  $object setDoNotTouch 1
}
repair_timing -setup -setup_margin 8 -sequence {buffer vt_swap}
if {[llength $outside]} {
  unset_path_exceptions -setup -to $outside
}
repair_timing -hold -hold_margin 4 -skip_cell_moves -skip_placing_again -skip_size_down
foreach object $held {
  $object setDoNotTouch 0
}
check_kept "repair"

# The cells that the repair resized, with their masters before it, for the
# closing round on sign-off's parasitics
set repaired {}
set resized 0
set handle [open $reports/eco_resized.tsv w]
puts $handle "cell\tbefore\tafter\tin_routed_top"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend repaired $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
    incr resized
    puts $handle "$name\t[dict get $before $name]\t[[$inst getMaster] getName]\t[dict exists $::start $name]"
  }
}
close $handle
puts "ECO: repair added [expr {[llength $repaired] - $resized}] cells and resized $resized"

set rerouted [dict create]
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] 1
      dict set ::touched [$net getName] 1
    }
  }
}
if {[llength $repaired]} {
  puts "ECO: [clear_fill $repaired $reach_x $reach_y] fill cells removed around the repair's cells"
  place_locked $repaired
  check_kept "placement of the repair's cells"
  reroute [dict keys $rerouted]
  check_kept "routing of the repair"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_kept "fill"
puts "ECO: [dict size $::touched] nets changed, every cell of the routed top in its place"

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
