# LINK WINDOW
# A0 and A1 stand R0 and A2 and A3 MY, mirror images about the middle of the die, so a
# window of the master's north edge that lies in quarter 0 for A0 and in quarter 1 for A1
# also lies in quarters 3 and 2 for A3 and A2.
set width $::env(AGENT_WIDTH)
set top_width $::env(TOP_WIDTH)
set quarter [expr {$top_width / 4}]
set first_x $::env(TOP_COLUMN)
set second_x [expr {$first_x + $width + $::env(TOP_CHANNEL)}]
set clearance 2.0

set window_start [expr {max($clearance, $quarter - $second_x + $clearance)}]
set window_end [expr {min($width - $clearance, $quarter - $first_x - $clearance, 2 * $quarter - $second_x - $clearance)}]
if {$window_end - $window_start < 40.0} {
  utl::error FLW 123 "The link window from $window_start to $window_end um is too narrow."
}
utl::info FLW 124 "Link pins from $window_start to $window_end um of the north edge."

# PIN REGIONS
# Run control, registers, trace and the clock use the north edge west of the window. The
# completion stream leaves at the south-east corner, toward the checker. Scan uses the
# south edge east of the ring.
set control_end [expr {$window_start - $clearance}]
set clock_x [expr {$control_end / 2}]

set_io_pin_constraint -pin_names [get_ports {link_up req_* rsp_*}] -region top:$window_start-$window_end
set_io_pin_constraint -pin_names [get_ports {cmp_*}] -region right:1-30
set_io_pin_constraint -pin_names [get_ports {core_clk}] -region top:[expr {$clock_x - 0.5}]-[expr {$clock_x + 0.5}]
set_io_pin_constraint -pin_names [get_ports {core_rst_n part_id[*] run_phase[*] init_done run_done drained readback_done ort_busy[*] rb_* trace_* ev_*}] \
  -region top:$clearance-$control_end
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in[*] scan_out[*]}] \
  -region bottom:[expr {0.3 * $width}]-[expr {0.6 * $width}]

place_pins -hor_layers M4 -ver_layers M5
