# MODE CONSTRAINTS
# The level's constraints as one mode reads them on the routed layout, written out whole for
# the hand-off, so that a reader needs neither the mode variable nor the sourced helpers.
# Port budgets then stand against the clock arrival that this layout gives.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(MODE_SDC_OUT)
