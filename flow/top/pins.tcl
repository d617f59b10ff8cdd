# ============================================================================
# pins.tcl : top-level pins by edge, lined up with the slices
# ============================================================================

source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set die_width  [::plan::microns [[$block getDieArea] xMax]]
set die_height [::plan::microns [[$block getDieArea] yMax]]

proc terminal_centre {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set term [$inst findITerm $pin_name]
  if {$term eq "NULL"} {
    utl::error FLW 4 "$inst_name has no pin $pin_name"
  }
  set box [$term getBBox]
  list [::plan::microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [::plan::microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Pass-through bus, straight over and under each column
# ----------------------------------------------------------------------------
set vertical_size   {0.024 0.3}
set horizontal_size {0.3 0.024}

foreach {port inst pin y} [list pt_west_in  u_slice0 pt_in  $die_height \
                                pt_east_in  u_slice4 pt_in  $die_height \
                                pt_west_out u_slice3 pt_out 0 \
                                pt_east_out u_slice7 pt_out 0] {
  for {set bit 0} {$bit < 576} {incr bit} {
    set x [lindex [terminal_centre $inst "$pin\[$bit\]"] 0]
    place_pin -pin_name "$port\[$bit\]" -layer M5 -location [list $x $y] \
      -pin_size $vertical_size -force_to_die_boundary
  }
}

# ----------------------------------------------------------------------------
# Media channels, on the die edge beside their slice
# ----------------------------------------------------------------------------
for {set index 0} {$index < 8} {incr index} {
  set x [expr {$index < 4 ? 0 : $die_width}]
  set pairs [list media${index}_valid media_valid media${index}_credit media_credit]
  for {set bit 0} {$bit < 80} {incr bit} {
    lappend pairs "media${index}_cmd\[$bit\]" "media_cmd\[$bit\]"
  }
  foreach {port pin} $pairs {
    set y [lindex [terminal_centre u_slice$index $pin] 1]
    place_pin -pin_name $port -layer M4 -location [list $x $y] \
      -pin_size $horizontal_size -force_to_die_boundary
  }
}

# ----------------------------------------------------------------------------
# North end of the spine
# ----------------------------------------------------------------------------
# Every port not placed above, grouped by interface and centred on the spine,
# three M5 tracks apart.
set groups {scan_en scan_in* req0_* commit_* clk rst_n csr_clk csr_rst_n req1_* s_axil_* scan_out*}
set north_ports {}
foreach pattern $groups {
  set names {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[string match $pattern $name] && [llength [$term getBPins]] == 0} {
      lappend names $name
    }
  }
  foreach name [lsort -dictionary $names] {
    if {$name ni $north_ports} {
      lappend north_ports $name
    }
  }
}

set unplaced {}
foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] == 0 && [$term getName] ni $north_ports} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 5 "ports without a place: $unplaced"
}

set pitch 0.144
set x [expr {$die_width / 2 - ([llength $north_ports] - 1) * $pitch / 2}]
foreach name $north_ports {
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] \
    -pin_size $vertical_size -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

puts "Pins placed: [expr {4 * 576}] pass-through, [expr {8 * 82}] media, [llength $north_ports] at the north end"
