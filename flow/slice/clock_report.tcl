# ============================================================================
# clock_report.tcl : clock arrival spread and slack by corner
# ============================================================================

# Each register counts at the midpoint of its early and late arrival, as the
# port budgets do. Macros are left out of the mean and listed apart.
proc register_names {cells} {
  lmap cell $cells { expr {[get_full_name $cell] eq "" ? [continue] : [get_full_name $cell]} }
}
set port_registers {}
foreach name [concat [register_names [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells]] \
                     [register_names [get_fanin -to [all_outputs] -startpoints_only -only_cells]]] {
  dict set port_registers $name 1
}
set edge_registers {}
foreach name [concat [register_names [get_fanout -from [get_ports {sreq_* cfg_* media_* pt_* scan_in*}] -endpoints_only -only_cells]] \
                     [register_names [get_fanin -to [get_ports {cmt_* stat_* sreq_credit media_* pt_* scan_out*}] -startpoints_only -only_cells]]] {
  dict set edge_registers $name 1
}

foreach scene {slow fast} {
  set arrivals {}
  set macros {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
    set name [get_full_name [$pin instance]]
    set arrival [expr {($early + $late) / 2.0}]
    if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
      dict set macros $name $arrival
    } else {
      dict set arrivals $name $arrival
    }
  }
  set values [dict values $arrivals]
  set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low    [tcl::mathfunc::min {*}$values]
  set high   [tcl::mathfunc::max {*}$values]

  set worst_port 0.0
  set worst_edge 0.0
  dict for {name arrival} $arrivals {
    set gap [expr {abs($arrival - $mean)}]
    if {[dict exists $port_registers $name]} { set worst_port [expr {max($worst_port, $gap)}] }
    if {[dict exists $edge_registers $name]} { set worst_edge [expr {max($worst_edge, $gap)}] }
  }
  puts [format "Clock %s: %d registers, mean %.1f ps, %.1f to %.1f, spread %.1f, port registers within %.1f of the mean (edge ports %.1f)" \
    $scene [llength $values] $mean $low $high [expr {$high - $low}] $worst_port $worst_edge]
  dict for {name arrival} $macros {
    puts [format "Clock %s: %s at %.1f ps, %+.1f from the mean" $scene $name $arrival [expr {$arrival - $mean}]]
  }
}

foreach scene {slow fast} {
  puts [format "Slack %s: setup %.2f ps, hold %.2f ps, setup TNS %.1f ps, hold TNS %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] \
    [total_negative_slack -max -scene $scene] [total_negative_slack -min -scene $scene]]
}
