# BAND CAPACITY
# Every east-west wire of the top runs in the two 9.72 um bands, and the wiring plan fills
# their horizontal tracks. The bands hold few cells, so M2, M4 and M6 give the global router
# all their tracks, and the vertical layers, which cross the partitions and the channels,
# keep a tenth in reserve. M7 over the partitions is free of cells and pins.
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.05

# PORT REFERENCE
# The port budgets count from the register nearest the mean clock arrival, which the
# constraints found on the tree stage's estimated wires. The repair after global routing
# reads them again on the global route's wires first, so that it buffers the mesh ports
# for the arrivals it times.
if {[info exists ::env(ROUTE_PORT_REFERENCE)] && [info procs repair_timing_on_reference] eq ""} {
  rename repair_timing_helper repair_timing_on_reference
  proc repair_timing_helper {args} {
    set ::clock_tree_built 1
    read_sdc $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    utl::info FLW 152 "Port budgets count from [get_full_name [lindex [at_mean_arrival core_clk] end]] on global route wires."
    repair_timing_on_reference {*}$args
  }
}
