# ============================================================================
# estimate_parasitics.tcl : netlist and placement parasitics of a DEF
# ============================================================================

foreach name {ESTIMATE_DEF ESTIMATE_LEFS ESTIMATE_LIBS ESTIMATE_VERILOG ESTIMATE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ESTIMATE_ERROR $name is not set"
    exit 1
  }
}

foreach lef $::env(ESTIMATE_LEFS) { read_lef $lef }
foreach lib $::env(ESTIMATE_LIBS) { read_liberty $lib }
read_def $::env(ESTIMATE_DEF)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Tap and fill cells are dropped, because they have no Liberty view for the
# timer to link.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
write_verilog $::env(ESTIMATE_VERILOG)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
puts "ESTIMATE_DONE $::env(ESTIMATE_SPEF)"
