# ============================================================================
# scan.tcl : scan flop swap and chain stitching
# ============================================================================

# This hook runs twice. After the floorplan it swaps every DFFHQN for its SDFH
# twin; after the first global placement, once no plain flop is left, it
# stitches the chains by location.

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $::env(SCAN_CHAINS)

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 931 "Port $name is missing." }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set plain {}
set scan  {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFFHQNx* $name]} { lappend plain $inst }
  if {[string match SDFHx* $name]}   { lappend scan $inst }
}

if {[llength $plain]} {
  # --------------------------------------------------------------------------
  # Swap
  # --------------------------------------------------------------------------
  set enable [port_net $block scan_en]
  foreach inst $plain {
    regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavour
    set twin [$db findMaster SDFHx${drive}_$flavour]
    if {$twin eq "NULL"} { utl::error FLW 932 "No scan twin for [[$inst getMaster] getName]." }

    set name [$inst getName]
    set pins {}
    foreach term {D CLK QN} {
      set iterm [$inst findITerm $term]
      dict set pins $term [$iterm getNet]
    }
    odb::dbInst_destroy $inst

    set swapped [odb::dbInst_create $block $twin $name]
    dict for {term net} $pins {
      if {$net ne "NULL"} { [$swapped findITerm $term] connect $net }
    }
    [$swapped findITerm SE] connect $enable
  }
  puts "Scan: [llength $plain] flops swapped for scan flops"

} else {
  # --------------------------------------------------------------------------
  # Stitch
  # --------------------------------------------------------------------------
  if {![llength $scan]} { utl::error FLW 933 "No scan flops to stitch." }
  if {![[lindex $scan 0] isPlaced]} {
    global_placement -density $::env(PLACE_DENSITY)
  }

  # Bands of equal flop count from south to north, one chain each. A chain
  # runs west along the upper half of its band and back east along the lower
  # half, so that both its ends lie on the spine side.
  set located [lsort -real -index 1 [lmap inst $scan {
    set box [$inst getBBox]
    list $inst [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
  }]]
  set total [llength $located]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set band  [lrange $located $first $last]
    set half  [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -real -decreasing -index 2 [lrange $band $half end]] \
      [lsort -real -increasing -index 2 [lrange $band 0 [expr {$half - 1}]]]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net $block [$inst findITerm QN] "[$inst getName]_scan_q"]
    }

    # The RTL ties each scan output low; its tie cell goes.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
      }
      if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} { odb::dbNet_destroy $tied }
    }
    $port connect $previous
    puts "Scan: chain $chain holds [llength $order] flops"
  }
}
