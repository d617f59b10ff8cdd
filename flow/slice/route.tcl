# ============================================================================
# route.tcl : clock balance and timing repair on extracted wires
# ============================================================================

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef  $::env(RESULTS_DIR)/5_2_route.spef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef

source [file join [file dirname [info script]] balance.tcl]

# Port budgets against the routed tree. The reference register is the one
# nearest the mean arrival on the extracted wires, as sign-off finds it, and
# the final report reads the SDC written after this step.
set ::clock_tree_built 1
source $::env(SLICE_SDC)

# Sign-off's own extraction read hold at FF 7.5 ps worse than this one (a
# scan path met by 5.3 ps here failed there by 2.3), so hold is repaired to
# 15 ps on the extracted wires. Setup keeps 5 ps for the fill cells and the
# final report's extraction, which took 2.9 ps off a media output (-0.37 ps).
set_opt_config -area_per_period 20 -close_reachable 1
unset_dont_use [get_lib_cells */SDFH*]
repair_routed_timing -setup_margin 5 -hold_margin 15 -extract_args [list -ext_model_file $rules]

extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
source [file join [file dirname [info script]] clock_report.tcl]
