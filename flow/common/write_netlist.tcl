# NETLIST FOR EQUIVALENCE
# Taps carry no logic, and the scan outputs have no counterpart in the RTL, which ties them
# to 0 before the chains are stitched. Both are taken out of this copy only.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NETLIST_STAGE).odb 3_place.sdc
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match {scan_out\[*} [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).v
