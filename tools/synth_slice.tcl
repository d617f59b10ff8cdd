# ============================================================================
# synth_slice.tcl : gatesyn script for the slice partition
# ============================================================================

lassign $argv file_list sdc_file out_dir

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set thresholds   $::env(ASAP7_USE_VT)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set libraries {}
foreach vt $thresholds {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$stamp.lib*]]
  }
}

# The SRAM view comes last, because the first library sets the time unit.
lappend libraries $lib_dir/fakeram_256x128.lib

# DFFHQx4 has no scan twin, and the xp cells crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF*Qx4_ASAP7* DFFASRHQN*}

set_thread_count 8
read_liberty -dont_use $dont_use {*}$libraries

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt $thresholds {
  set tag [string map {VT {}} $vt]
  read_lef -library $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef -library $lef_dir/fakeram_256x128.lef

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers stay as written, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set_keep_hierarchy slice_way_unit
set_reset_inputs rst_n

set primary [string map {VT {}} [lindex $thresholds 0]]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$primary H] -low [list TIELOx1_ASAP7_75t_$primary L] -per_port

# ----------------------------------------------------------------------------
# Read and build
# ----------------------------------------------------------------------------
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $handle

# The clock gate's RTL model gives way to its mapping on the kit's cell.
set sources [lmap source $sources {
  expr {[file tail $source] eq "clock_gate.sv" ? "flow/slice/clock_gate_cell.v" : $source}
}]

read_rtl -top bonaire_slice {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
report_cell_usage > $out_dir/cell_usage.txt
report_cell_usage -flat > $out_dir/cell_usage_flat.txt
report_design_area > $out_dir/area.txt
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt

write_netlist $out_dir/bonaire_slice.v
