# LINK WINDOW
source $::env(FLOW_COMMON)/link_window.tcl
set width $::env(AGENT_WIDTH)
set clearance $link_clearance
set window_start $link_window_start
set window_end $link_window_end
utl::info FLW 124 "Link pins from $window_start to $window_end um of the north edge."

# PIN REGIONS
# Run control, registers, trace control and the clock use the north edge west of the
# window. The completion stream leaves at the south-east corner, toward the checker. Scan
# uses the south edge east of the ring. The trace events leave from the south edge east of
# the scan pins, so that they run in the top's south band, which the far streams leave half
# free, rather than in the north band with the register bus and the links.
set control_end [expr {$window_start - $clearance}]
set clock_x [expr {$control_end / 2}]

set_io_pin_constraint -pin_names [get_ports {link_up req_* rsp_*}] -region top:$window_start-$window_end
set_io_pin_constraint -pin_names [get_ports {core_clk}] -region top:[expr {$clock_x - 0.5}]-[expr {$clock_x + 0.5}]
set_io_pin_constraint -pin_names [get_ports {core_rst_n part_id[*] run_phase[*] init_done run_done drained readback_done ort_busy[*] rb_* trace_*}] \
  -region top:$clearance-$control_end
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in[*] scan_out[*]}] \
  -region bottom:[expr {0.3 * $width}]-[expr {0.6 * $width}]

set_io_pin_constraint -pin_names [get_ports {ev_*}] -region bottom:[expr {0.62 * $width}]-[expr {0.95 * $width}]

source $::env(FLOW_COMMON)/stream_pins.tcl
place_stream_pins cmp_ $width

place_pins -hor_layers M4 -ver_layers M5
