# ============================================================================
# scan.tcl : scan flops and chains 16 to 19 of the top
# ============================================================================

# This hook runs twice. After the floorplan it swaps the top's plain flops for
# scan flops; after the first global placement it stitches them by location.
# The six reset synchronizer flops keep their asynchronous reset, which no
# scan flop has, and stay off the chains.

set block [ord::get_db_block]
set db    [ord::get_db]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 31 "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

set plain {}
set scan  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQNx* $master]} {
    lappend plain $inst
  } elseif {[string match SDFHx* $master]} {
    lappend scan $inst
  }
}

if {[llength $plain]} {
  # --------------------------------------------------------------------------
  # Swap
  # --------------------------------------------------------------------------
  set enable [port_net $block scan_en]
  foreach inst $plain {
    regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavour
    set twin [$db findMaster SDFHx${drive}_$flavour]
    if {$twin eq "NULL"} {
      utl::error FLW 32 "no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set swapped [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$swapped findITerm $term] connect $net
      }
    }
    [$swapped findITerm SE] connect $enable
  }
  puts "Scan: [llength $plain] flops swapped for scan flops"

} else {
  # --------------------------------------------------------------------------
  # Chains by clock
  # --------------------------------------------------------------------------
  if {![llength $scan]} {
    utl::error FLW 33 "no scan flops to stitch"
  }

  # With every pin placed, the flow skips this placement.
  if {![[lindex $scan 0] isPlaced]} {
    global_placement -density $::env(PLACE_DENSITY)
  }

  set domains {clk {} csr_clk {}}
  foreach inst $scan {
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $source]} {
      utl::error FLW 34 "[$inst getName] is clocked from '$source'"
    }
    dict lappend domains $source $inst
  }
  # A register that samples another clock's register or a port first is a
  # synchronizer's first stage, and a chain must not end on it.
  proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
      if {[llength [$net getBTerms]]} {
        return 1
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        return 0
      }
      set cell [$driver getInst]
      if {[[$cell getMaster] isSequential]} {
        set clock [$cell findITerm CLK]
        return [expr {$clock ne "NULL" && [clock_source $clock] ne $domain}]
      }
      set input [$cell findITerm A]
      if {$input eq "NULL"} {
        return 0
      }
      set net [$input getNet]
    }
    return 0
  }

  # ------------------------------------------------------------------------
  # Order by location
  # ------------------------------------------------------------------------
  # Flops are ranked by bearing from the scan ports at the north end of the
  # spine and cut into wedges, one a chain. Each wedge is walked outwards in
  # bands of distance along its west half and back along its east half, so
  # that both ends of every chain lie near the ports.
  set die [$block getDieArea]
  set port_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set port_y [expr {double([$die yMax])}]
  set band   [expr {10.0 * [$block getDbUnitsPerMicron]}]

  proc located {insts port_x port_y} {
    lmap inst $insts {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 - $port_x}]
      set y [expr {$port_y - ([$box yMin] + [$box yMax]) / 2.0}]
      list $inst [expr {atan2($y, $x)}] [expr {hypot($x, $y)}]
    }
  }

  proc walk {entries band outward} {
    set rows {}
    foreach entry $entries {
      dict lappend rows [expr {int([lindex $entry 2] / $band)}] $entry
    }
    set order {}
    set flip 0
    foreach key [lsort -integer -[expr {$outward ? "increasing" : "decreasing"}] [dict keys $rows]] {
      set row [lsort -real -index 1 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set flip [expr {!$flip}]
    }
    return $order
  }

  proc chain_order {insts port_x port_y band} {
    set sorted [lsort -real -decreasing -index 1 [located $insts $port_x $port_y]]
    set half [expr {[llength $sorted] / 2}]
    concat [walk [lrange $sorted 0 [expr {$half - 1}]] $band 1] \
           [walk [lrange $sorted $half end] $band 0]
  }

  set core [lsort -real -decreasing -index 1 [located [dict get $domains clk] $port_x $port_y]]
  set total [llength $core]
  set wedges {}
  for {set index 0} {$index < 3} {incr index} {
    set first [expr {$index * $total / 3}]
    set last  [expr {($index + 1) * $total / 3 - 1}]
    lappend wedges [expr {16 + $index}] [lmap entry [lrange $core $first $last] {lindex $entry 0}]
  }
  lappend wedges 19 [dict get $domains csr_clk]

  # --------------------------------------------------------------------------
  # Stitch
  # --------------------------------------------------------------------------
  foreach {chain insts} $wedges {
    set domain [expr {$chain == 19 ? "csr_clk" : "clk"}]
    set order [lmap entry [chain_order $insts $port_x $port_y $band] {lindex $entry 0}]

    # Move a first stage off the end of the chain
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [first_stage [lindex $order $end] $domain]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$end - 1}]] \
                        [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # The RTL ties the top's scan outputs low; the tie cell goes.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
        odb::dbNet_destroy $tied
      }
    }
    $port connect $previous

    set wire 0.0
    set last_box ""
    foreach inst $order {
      set box [$inst getBBox]
      if {$last_box ne ""} {
        set wire [expr {$wire + abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
      }
      set last_box $box
    }
    puts [format "Scan: chain %d on %s holds %d flops, %.0f um between them, ends on %s" $chain $domain \
            [llength $order] [expr {$wire / [$block getDbUnitsPerMicron]}] [[lindex $order end] getName]]
  }
}
