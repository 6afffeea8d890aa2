# CHECKER CLOCK PIN DELAY
# The tree builder reaches the checker's clock pin earlier than its longer internal tree
# needs: flat timing of the routed hierarchy put the checker's registers at a mean of 339 ps
# at SS, against 365 to 379 ps for the agents' and 351 ps for the top's own. Clock buffers
# at the checker's pin delay it by about the difference, ahead of timing repair, which then
# times every crossing with the new arrival.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set offset $::env(CHECKER_CLOCK_OFFSET)
set pin [get_pins u_checker/core_clk]
set start [get_property $pin arrival_max_rise]
set added 0
while {[get_property $pin arrival_max_rise] - $start < $offset - 4.0} {
  if {$added >= 4} {
    utl::error FLW 133 "Four clock buffers did not delay the checker's clock pin by $offset ps."
  }
  insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $pin \
    -buffer_name checker_clock_delay -net_name checker_clock_delay_net
  estimate_parasitics -placement
  incr added
}
utl::info FLW 134 [format "Checker clock pin delayed by %.1f ps at SS with %d buffers." \
  [expr {[get_property $pin arrival_max_rise] - $start}] $added]

# TIMING REPAIR
source $::env(FLOW_COMMON)/cts_repair.tcl
