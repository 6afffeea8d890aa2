# PIN REGIONS
# The near streams (A1 west, A2 east) enter at the south ends of the side edges, the far
# streams (A0, A3) from the south band at the west and east parts of the south edge. Run
# control, registers and trace leave from the north edge between the lock rings, with the
# clock at its middle. Scan uses the middle of the south edge.
set width $::env(CHECKER_WIDTH)
set height $::env(PARTITION_HEIGHT)
set middle [expr {$width / 2}]

set_io_pin_constraint -pin_names [get_ports {cmp0_*}] -region bottom:5-[expr {0.38 * $width}]
set_io_pin_constraint -pin_names [get_ports {cmp3_*}] -region bottom:[expr {0.62 * $width}]-[expr {$width - 5}]
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in[*] scan_out[*]}] \
  -region bottom:[expr {0.42 * $width}]-[expr {0.58 * $width}]
set_io_pin_constraint -pin_names [get_ports {core_clk}] -region top:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -pin_names [get_ports {core_rst_n run_phase[*] clear_done idle compare_* rb_* trace_* ev_*}] \
  -region top:[expr {$middle - 18}]-[expr {$middle + 18}]

source $::env(FLOW_COMMON)/stream_pins.tcl
place_stream_pins cmp1_ 0.0
place_stream_pins cmp2_ $width

place_pins -hor_layers M4 -ver_layers M5
