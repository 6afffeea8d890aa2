# MESH LINKS
# Each mesh pin stands straight above the agent pin that its port flop serves, so that a
# link's wires cross the north band rather than run along it. The agents' link pins lie in
# the link window, which lands in quarter n for A0 and A1 and, mirrored, for A2 and A3.
# The agents stand where the partition placement puts them, A0 and A1 R0, A2 and A3 MY.
set column $::env(TOP_COLUMN)
set channel $::env(TOP_CHANNEL)
set agent_width $::env(AGENT_WIDTH)
set checker_width $::env(CHECKER_WIDTH)
set width $::env(TOP_WIDTH)
set height $::env(TOP_HEIGHT)
set agent_step [expr {$agent_width + $channel}]
set mirrored_start [expr {$column + 2 * $agent_step + $checker_width + $channel}]
set agent_places [list \
  [list $column R0] \
  [list [expr {$column + $agent_step}] R0] \
  [list $mirrored_start MY] \
  [list [expr {$mirrored_start + $agent_step}] MY]]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set placed 0
foreach link {0 1 2 3} {
  lassign [lindex $agent_places $link] agent_x orientation
  set master [[$block findInst u_agent$link] getMaster]
  foreach port [get_ports mesh${link}_*] {
    set name [get_name $port]
    set mterm [$master findMTerm [string range $name [string length mesh${link}_] end]]
    if {$mterm eq "NULL"} {
      utl::error FLW 128 "The agent has no pin for $name."
    }
    set box [$mterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    if {$orientation eq "MY"} {
      set pin_x [expr {$agent_width - $pin_x}]
    }
    place_pin -pin_name $name -layer M5 -location [list [expr {$agent_x + $pin_x}] $height] \
      -pin_size {0.024 0.084} -force_to_die_boundary
    incr placed
  }
}
utl::info FLW 129 "Placed $placed mesh pins above their agents' pins."

# CLOCK, TRACE, REGISTER PORT, RESET AND SCAN
# The clock enters at the middle of the north edge. The trace leaves on the east edge, and
# the AHB-Lite port, interrupt, reset and scan use the west edge.
set middle [expr {$width / 2}]
set_io_pin_constraint -pin_names [get_ports core_clk] -region top:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -pin_names [get_ports {trace_*}] -region right:*
set_io_pin_constraint -pin_names [get_ports {ahb_* irq core_rst_n scan_en test_mode scan_in[*] scan_out[*]}] -region left:*

place_pins -hor_layers M4 -ver_layers M5
