# ============================================================================
# equiv_netlist.tcl : Verilog netlist of a layout DEF
# ============================================================================

foreach lef $::env(EQUIV_LEFS) {
  read_lef $lef
}
read_def $::env(EQUIV_DEF)

# Taps, fill and decaps hold no logic and have no Liberty view.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_VERILOG)
