# ============================================================================
# views.tcl : abstract and timing view of the routed slice
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set corner       $::env(VIEW_CORNER)
set suffix       [dict get {slow SS fast FF typical TT} $corner]

foreach vt $::env(ASAP7_USE_VT) {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_$stamp.lib*]] {
      read_liberty $file
    }
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# The port budgets count from the built tree, as in the flow after it.
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# The top supplies the real arrival at the clock pin, so the view carries none.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name bonaire_slice_$corner $::env(VIEW_DIR)/bonaire_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/bonaire_slice.lef
}
