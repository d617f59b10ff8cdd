# ============================================================================
# close.tcl : threshold-voltage round of the ECO top on sign-off parasitics
# ============================================================================
# Swaps between threshold voltages keep every cell's footprint and pins, so
# this round changes no placement and no wire.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

foreach {scene corner} {slow SS fast FF} {
  read_spef -corner $scene $::env(ECO_CLOSE_PARASITICS)/$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

set db        [ord::get_db]
set block     [ord::get_db_block]
set floor     $::env(ECO_CLOSE_FLOOR)
set flavours  {SL L R}
set reports   $::env(REPORTS_DIR)

proc worst {} {
  list [worst_slack -max -scene slow] [worst_slack -min -scene fast]
}

# A change stands if it leaves setup and hold at the floor, or no lower than
# they were where they were below it.
proc stands {pair before} {
  foreach now $pair was $before {
    if {$now < min($::floor, $was)} {
      return 0
    }
  }
  return 1
}

proc flavour {master} {
  if {![regexp {^(.*_)([A-Z]+)$} $master -> stem kind]} {
    return {}
  }
  list $stem $kind
}

proc swap {inst master} {
  $inst setDoNotTouch 0
  $inst swapMaster [$::db findMaster $master]
}

lassign [worst] setup hold
puts [format "ECO close: sign-off parasitics, setup %.2f ps, hold %.2f ps, floor %.1f ps" $setup $hold $floor]

# ----------------------------------------------------------------------------
# Threshold voltages taken back
# ----------------------------------------------------------------------------
# The ECO's repair judged on the flow's extraction and changed more cells of
# the routed top than its paths need. Each goes back to its old threshold
# voltage where the worst setup and hold stay at the floor.
set handle [open $::env(ECO_CLOSE_RESIZED)]
gets $handle header
if {$header ne "cell\tbefore\tafter\tin_routed_top"} {
  utl::error FLW 61 "$::env(ECO_CLOSE_RESIZED) has no header"
}
set restored 0
set kept {}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name before after old
  set inst [$block findInst $name]
  if {$inst eq "NULL" || !$old || [[$inst getMaster] getName] ne $after} {
    continue
  }
  if {[lindex [flavour $before] 0] ne [lindex [flavour $after] 0]} {
    lappend kept $name
    continue
  }
  set touched [$inst isDoNotTouch]
  swap $inst $before
  set trial [worst]
  if {[stands $trial [list $setup $hold]]} {
    incr restored
    lassign $trial setup hold
  } else {
    swap $inst $after
    lappend kept $name
  }
  $inst setDoNotTouch $touched
}
close $handle
lassign [worst] setup hold
puts [format "ECO close: %d cells back at their threshold voltage, %d kept, setup %.2f ps, hold %.2f ps" \
        $restored [llength $kept] $setup $hold]

# ----------------------------------------------------------------------------
# Setup below the floor
# ----------------------------------------------------------------------------
# A cell on the worst path moves one threshold voltage faster where that
# gains setup and keeps hold at the floor. The clock tree and the cells
# under dont_touch stay.
set faster 0
for {set round 0} {$round < 40 && $setup < $floor} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count 1] 0]
  set best {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    lassign [flavour $master] stem kind
    set index [lsearch $flavours $kind]
    if {$index <= 0} {
      continue
    }
    swap $inst $stem[lindex $flavours [expr {$index - 1}]]
    lassign [worst] trial_setup trial_hold
    swap $inst $master
    if {$trial_hold >= $floor && $trial_setup > $setup && ($best eq {} || $trial_setup > [lindex $best 1])} {
      set best [list $inst $trial_setup $stem[lindex $flavours [expr {$index - 1}]]]
    }
  }
  if {$best eq {}} {
    break
  }
  lassign $best inst gain master
  swap $inst $master
  incr faster
  lassign [worst] setup hold
}
puts [format "ECO close: %d cells one threshold voltage faster, setup %.2f ps, hold %.2f ps" $faster $setup $hold]
if {$setup < $floor || $hold < $floor} {
  utl::warn FLW 62 "ECO close: the floor of $floor ps is not reached"
}

set handle [open $reports/eco_close.rpt w]
puts $handle [format "setup %.2f ps  hold %.2f ps  restored %d  kept %d  faster %d" $setup $hold $restored \
                [llength $kept] $faster]
close $handle
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
