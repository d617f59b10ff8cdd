# ============================================================================
# synth_top.tcl : gatesyn synthesis of bonaire_top, slices as macros
# ============================================================================
# gatesyn tools/synth_top.tcl FILE_LIST SDC NETLIST REPORT_DIR [SLICE_LIB SLICE_LEF]

lassign $argv file_list sdc_file netlist report_dir slice_lib slice_lef

set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# SS cells in three Vt flavours, then the slice view
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
if {$slice_lib ne ""} {
  read_liberty $slice_lib
}

# DFFHQx4 has no scan twin, and the xp cells crowd the pins.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {$slice_lef ne ""} {
  read_lef $slice_lef
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $handle

read_rtl -top bonaire_top -blackbox bonaire_slice {*}$sources

link_design bonaire_top
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort high

file mkdir $report_dir
report_results
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_stat.txt
report_estimate -path_count 20 > $report_dir/synth_estimate.txt
report_checks -path_count 10 > $report_dir/synth_checks.txt

write_netlist $netlist
