# MESH LINKS
# Link n's pins stand above agent n's link window, which lies in quarter n.
source $::env(FLOW_COMMON)/link_window.tcl
set column $::env(TOP_COLUMN)
set channel $::env(TOP_CHANNEL)
set agent_width $::env(AGENT_WIDTH)
set width $::env(TOP_WIDTH)
set agent_step [expr {$agent_width + $channel}]

set agent_x [list $column [expr {$column + $agent_step}]]
foreach link {0 1} {
  set x [lindex $agent_x $link]
  set_io_pin_constraint -pin_names [get_ports mesh${link}_*] \
    -region top:[expr {$x + $link_window_start}]-[expr {$x + $link_window_end}]
  set mirrored [expr {3 - $link}]
  set_io_pin_constraint -pin_names [get_ports mesh${mirrored}_*] \
    -region top:[expr {$width - $x - $link_window_end}]-[expr {$width - $x - $link_window_start}]
}

# CLOCK, TRACE, REGISTER PORT, RESET AND SCAN
# The clock enters at the middle of the north edge. The trace leaves on the east edge, and
# the AHB-Lite port, interrupt, reset and scan use the west edge.
set middle [expr {$width / 2}]
set_io_pin_constraint -pin_names [get_ports core_clk] -region top:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -pin_names [get_ports {trace_*}] -region right:*
set_io_pin_constraint -pin_names [get_ports {ahb_* irq core_rst_n scan_en test_mode scan_in[*] scan_out[*]}] -region left:*

place_pins -hor_layers M4 -ver_layers M5
