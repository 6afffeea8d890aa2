# ROUTED TIMING REPAIR
# Runs after detailed routing. laypnr repairs setup, hold and the electrical limits on
# extracted wires, routes its changes and extracts again, and takes back a round that loses.
if {[info exists ::env(ROUTE_PORT_REFERENCE)]} {
  # The port budgets count from the register nearest the mean clock arrival, which the
  # constraints found when the tree was built, on estimated wires. Routed, another register
  # may be nearest, so the constraints are read again on extracted wires first.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  utl::info FLW 153 "Port budgets count from [get_full_name [lindex [at_mean_arrival core_clk] end]] on routed wires."
}
# The routed repair takes no list of cells not to use from the flow, so it gets the
# flow's own list here, and every stage repairs with the same cells.
source $::env(FLOW_COMMON)/dont_use.tcl

repair_routed_timing \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
