source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# FINAL DATABASE
# One mode at both corners, with the ECO's constraints, on the parasitics that the final
# report extracted. The SPEF is read before and after the constraints, as in the ECO.
read_db $::env(TIMING_DIR)/6_final.odb
set ::clock_tree_built 1
read_spef $::env(TIMING_DIR)/6_final.spef
read_sdc $::env(ECO_SDC)
read_spef $::env(TIMING_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# SLACK
set mode $::env(SIGNOFF_MODE)
set label $::env(TIMING_LABEL)
set lines {}
foreach corner {slow fast} {
  lappend lines [format "%-6s %-5s %-4s setup %8.1f  tns %8.1f  hold %8.1f  tns %8.1f" $label $mode $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# PORT GROUPS
# The ports whose budgets or places the ECO changes, setup at the slow corner and hold at
# the fast one.
foreach {group direction pattern} {
  mesh_inputs -from {mesh*_req_credit mesh*_rsp_valid mesh*_rsp_data[*]}
  mesh_outputs -to {mesh*_req_valid mesh*_req_data[*] mesh*_rsp_credit mesh*_link_up}
  trace_outputs -to {trace_valid trace_data[*]}
} {
  set ports [get_ports $pattern]
  set setup [find_timing_paths $direction $ports -path_delay max -corner slow]
  set hold [find_timing_paths $direction $ports -path_delay min -corner fast]
  lappend lines [format "%-6s %-5s %-13s setup %8.1f  hold %8.1f" $label $mode $group \
    [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
}

set channel [open $::env(TIMING_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {$::env(TIMING_JUDGE) && ([worst_slack -max] < 0 || [worst_slack -min] < 0)} {
  utl::error FLW 147 "The ECO misses setup or hold in $mode mode."
}
