# CHECKER CLOCK PIN DELAY
# The checker's internal tree is about 50 ps longer than an agent's, and the tree builder
# does not make up for all of it. A partition's registers are estimated at the arrival at
# its clock pin plus its mean insertion, which its own routed layout gives at SS. Clock
# buffers at the checker's pin delay it until its estimate meets the agents' mean, to within
# half a buffer, ahead of timing repair, which then times every crossing with the new arrival.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::partition_insertion [dict create]
foreach file $::env(PARTITION_CLOCK_FILES) {
  set channel [open $file]
  set line [gets $channel]
  close $channel
  if {![regexp {^(.+)_clock_slow\.txt$} [file tail $file] -> master]
      || ![regexp {^core_clk mean_insertion_ps ([-0-9.]+) } $line -> value]} {
    utl::error FLW 137 "No insertion figure in $file."
  }
  dict set ::partition_insertion $master $value
}

proc middle_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc register_estimate {instance} {
  set master [get_property $instance ref_name]
  return [expr {[middle_arrival [get_pins [get_full_name $instance]/core_clk]] + [dict get $::partition_insertion $master]}]
}

set agents [get_cells -filter "ref_name==aex_agent"]
set checker [get_cells -filter "ref_name==aex_checker"]
if {[llength $agents] != 4 || [llength $checker] != 1} {
  utl::error FLW 138 "Expected four agent partitions and one checker."
}
foreach instance [concat $agents $checker] {
  utl::info FLW 139 [format "%s registers estimated at %.1f ps." [get_full_name $instance] [register_estimate $instance]]
}
set target [expr {[tcl::mathop::+ {*}[lmap agent $agents {register_estimate $agent}]] / 4.0}]

# One tree buffer's delay, as the leaf buffer that drives the checker's pin gives it, sets
# the step.
set pin [get_pins [get_full_name $checker]/core_clk]
set leaf [get_property [lindex [sta::net_driver_pins [get_nets -of_objects $pin]] 0] instance]
set step [expr {[middle_arrival [get_pins [get_full_name $leaf]/Y]] - [middle_arrival [get_pins [get_full_name $leaf]/A]]}]
set start [middle_arrival $pin]
set added 0
while {$target - [register_estimate $checker] > $step / 2.0} {
  if {$added >= 4} {
    utl::error FLW 133 "Four clock buffers did not bring the checker's registers to the agents' mean."
  }
  insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $pin \
    -buffer_name checker_clock_delay -net_name checker_clock_delay_net
  estimate_parasitics -placement
  incr added
}
utl::info FLW 134 [format "Checker clock pin delayed by %.1f ps at SS with %d buffers, its registers at %.1f ps against the agents' %.1f ps." \
  [expr {[middle_arrival $pin] - $start}] $added [register_estimate $checker] $target]

# TIMING REPAIR
source $::env(FLOW_COMMON)/cts_repair.tcl
