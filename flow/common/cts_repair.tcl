# SCAN ORDER
source $::env(FLOW_COMMON)/scan_reorder.tcl

# CONSTRAINTS AGAIN
# Port budgets count from the registers' mean clock arrival, which exists only now that the
# tree stands, so the level's constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
