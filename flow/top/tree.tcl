# ============================================================================
# tree.tcl : spine clock trunk to the slices, register tree roots
# ============================================================================

source $::env(TOP_FLOW_DIR)/clock.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spare cells keep the places that detailed placement gave them
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# A buffer NAME_buffer driving a new clock net NAME. Nets and instances keep
# apart names, since a parasitics file that holds both under one name loses
# the net's nodes.
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $net
}

set ::trunk_cells {}

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------
# The trunk runs down the spine on M7 and its short east-west legs on M6, at
# twice the spacing and the least width. Twice that width is no legal width
# there, and sign-off's extraction reads the next legal one (0.16 um) at the
# resistance of the least, which put the slices 25 ps later than the
# router's timing did.
set_wire_rc -clock -layer M5
create_ndr -name clock_trunk -spacing {M5:M7 *2}

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------
set clock_net [[$block findBTerm clk] getNet]
set rows {}
for {set row 0} {$row < 4} {incr row} {
  set west [[$block findInst u_slice$row] findITerm clk]
  set east [[$block findInst u_slice[expr {$row + 4}]] findITerm clk]
  if {[$west getNet] ne $clock_net || [$east getNet] ne $clock_net} {
    utl::error FLW 51 "slice clock pins of row $row are not on clk"
  }
  lassign [pin_centre $west] west_x west_y
  lassign [pin_centre $east] east_x east_y
  $west disconnect
  $east disconnect
  lappend rows [list $row $west $east $west_x $east_x $west_y]
}

set centre_x [expr {([lindex $rows 0 3] + [lindex $rows 0 4]) / 2.0}]
set top_y    [lindex $rows 0 5]
set bottom_y [lindex $rows 3 5]
set middle_y [expr {($top_y + $bottom_y) / 2.0}]
set pair_y   [list [expr {([lindex $rows 0 5] + [lindex $rows 1 5]) / 2.0}] \
                   [expr {([lindex $rows 2 5] + [lindex $rows 3 5]) / 2.0}]]
set die_top  [expr {double([[$block getDieArea] yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Trunk: north end to the middle of the spine
# ----------------------------------------------------------------------------
# Repeaters about 130 um apart from the north strip to the middle of the
# spine, then a tree of equal branches: middle to row pairs, pairs to rows,
# and each row buffer straight to its two slice clock pins. The trunk takes
# SLVT buffers, since LVT ones put the slices 25 ps past their budget.
set trunk_master  BUFx16f_ASAP7_75t_SL
set row_master    BUFx16f_ASAP7_75t_SL
set branch_offset 3.0

set start_y [expr {$die_top - 10.0}]
set net [trunk_buffer clk_trunk_0 $trunk_master $centre_x $start_y $clock_net]
set stages 3
for {set stage 1} {$stage < $stages} {incr stage} {
  set y [expr {$start_y - ($start_y - $middle_y) * $stage / $stages}]
  set net [trunk_buffer clk_trunk_$stage $trunk_master $centre_x $y $net]
}
set upper_y $y
set upper $net
set middle [trunk_buffer clk_trunk_middle $trunk_master $centre_x $middle_y $net]

# ----------------------------------------------------------------------------
# Branches: middle, row pairs, rows, slices
# ----------------------------------------------------------------------------
foreach side {north south} pair $pair_y index {0 1} {
  set branch_y [expr {($middle_y + $pair) / 2.0}]
  set branch [trunk_buffer clk_branch_$side $trunk_master [expr {$centre_x - $branch_offset}] $branch_y $middle]
  set pair_net [trunk_buffer clk_pair_$side $trunk_master $centre_x $pair $branch]
  foreach entry [lrange $rows [expr {2 * $index}] [expr {2 * $index + 1}]] {
    lassign $entry row west east west_x east_x y
    set row_net [trunk_buffer clk_row_$row $row_master $centre_x $y $pair_net]
    $west connect $row_net
    $east connect $row_net
  }
}

# ----------------------------------------------------------------------------
# Register tree roots
# ----------------------------------------------------------------------------
# The top's own registers leave the port nets for a root buffer each, under
# which the tree builder works (CTS_ARGS names the nets). Delay pads later go
# between root and tree. The clk registers hang on the trunk one stage above
# its middle (TOP_REGISTER_ROOT = trunk; port gives release 1.0's root), so
# that their paths to and from the slices share the trunk and get its
# on-chip variation back as reconvergence credit. From the middle itself
# they came 26 ps past the slices' registers, with nothing to pad.
foreach {port root} {clk clk_registers csr_clk csr_clk_registers} {
  set port_net [[$block findBTerm $port] getNet]
  lassign [pin_centre [lindex [[$block findBTerm $port] getBPins] 0]] port_x port_y
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $::trunk_cells [$iterm getInst]] < 0} {
      lappend loads $iterm
    }
  }
  if {$port eq "clk" && $::env(TOP_REGISTER_ROOT) eq "trunk"} {
    set root_net [trunk_buffer $root $trunk_master [expr {$centre_x + $branch_offset}] $upper_y $upper]
  } else {
    set root_net [trunk_buffer $root $trunk_master $port_x [expr {$die_top - 6.0}] $port_net]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  puts "Tree: [llength $loads] registers of $port under $root"
}

# ----------------------------------------------------------------------------
# Rules, layers and arrival at the slices
# ----------------------------------------------------------------------------
set trunk_nets {}
foreach inst $::trunk_cells {
  set name [[[$inst findITerm Y] getNet] getName]
  if {$name in {clk_registers csr_clk_registers}} {
    continue
  }
  lappend trunk_nets $name
  assign_ndr -ndr clock_trunk -net $name
  if {[string match clk_row_* $name]} {
    set_net_routing -layers M4-M6 [get_nets $name]
  } else {
    set_net_routing -layers M6-M7 [get_nets $name]
  }
}
detailed_placement

set_propagated_clock [all_clocks]
set slice_pins [get_pins u_slice*/clk]
clock::pad clk_trunk_0_buffer/A $slice_pins [expr {$::env(TOP_SLICE_ARRIVAL) - $::env(TOP_TRUNK_LAG)}] slow clk_trunk
foreach inst $::trunk_cells {
  if {[[[$inst findITerm Y] getNet] getName] ni {clk_registers csr_clk_registers}} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
foreach scene {slow fast} {
  lassign [clock::mean $slice_pins $scene] mean low high
  puts [format "Tree: slice clock pins at %s, mean %.1f ps, %.1f to %.1f" $scene $mean $low $high]
}
puts "Tree: [llength $::trunk_cells] trunk buffers, [llength $trunk_nets] nets at twice the spacing"
