# ============================================================================
# route.tcl : clock balance and timing repair on extracted wires
# ============================================================================

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef  $::env(RESULTS_DIR)/5_2_route.spef

# Port budgets against the routed tree
set ::clock_tree_built 1
source $::env(SLICE_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef

source [file join [file dirname [info script]] balance.tcl]

# Sign-off's own extraction read hold at FF 7.5 ps worse than this one (a
# scan path met by 5.3 ps here failed there by 2.3), so hold is repaired to
# 15 ps on the extracted wires.
repair_routed_timing -hold_margin 15 -extract_args [list -ext_model_file $rules]

extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
source [file join [file dirname [info script]] clock_report.tcl]
