# PARTITION VIEWS
# Writes the LEF and one corner's timing view of the routed partition. The session loads that
# corner alone, because with several loaded every view takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The view carries the tree's own latency from the clock pin, and no source latency.
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}

# CLOCK INSERTION
# The mean clock arrival at the registers and memories, counted from the clock pin, lets the
# top balance each partition's pin against its internal tree. Clock gates are not sinks,
# and neither are the spare flops, whose clocks are tied.
set sinks {}
foreach pin [all_registers -clock_pins -clock [all_clocks]] {
  if {![get_property [get_property $pin instance] is_clock_gate]} {
    lappend sinks $pin
  }
}
foreach memory [get_cells -filter "is_memory==1"] {
  foreach pin [get_pins -of_objects $memory] {
    if {[get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
}
if {![llength $sinks]} {
  utl::error FLW 135 "No clock sink found for the insertion figure."
}
set clock_port [get_ports core_clk]
set source [expr {([get_property $clock_port arrival_max_rise] + [get_property $clock_port arrival_min_rise]) / 2.0}]
set total 0.0
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    utl::error FLW 136 "No clock arrival at [get_full_name $pin]."
  }
  set total [expr {$total + ($early + $late) / 2.0 - $source}]
}
set insertion [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_clock_$corner.txt w]
puts $insertion [format "core_clk mean_insertion_ps %.2f sinks %d" [expr {$total / [llength $sinks]}] [llength $sinks]]
close $insertion
