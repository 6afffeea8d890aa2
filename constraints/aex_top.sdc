source /opt/signoff/sdc.tcl

# MODE
# The flow times the functional periods with scan_en free, so that shift paths get hold
# repair beside the functional ones. Sign-off names func or shift.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# CLOCKS
if {$shift} {
  set core_period 10000
  set bus_period 10000
} else {
  set core_period 909
  set bus_period 2500
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ahb_hclk -period $bus_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk ahb_hclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ahb_hclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
if {$shift} {
  # Shift mode holds the scan muxes on SI, the clock gates open and the core reset on its pin.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # The test bypasses are off outside shift mode.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICAL
set data_inputs [get_ports {core_rst_n mesh*_req_credit mesh*_rsp_valid mesh*_rsp_data[*] ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk ahb_hclk}]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every budget counts from the mean clock arrival at this level's registers. The shift
# mode gives each port 30% of its period.
if {[info exists ::env(CORE_REFERENCE_PIN)]} {
  # Flat timing of the whole hierarchy names the top's own register nearest their mean,
  # which is what the mean below finds when the partitions are blocks.
  set core [list -clock core_clk -reference_pin [get_pins $::env(CORE_REFERENCE_PIN)]]
} else {
  set core [at_mean_arrival core_clk]
}
set bus [at_mean_arrival ahb_hclk]
set budget [dict create mesh 382 trace 409 ahb 1000 scan 382]
if {[info exists ::env(MESH_BUDGET)]} {
  # The base is also timed with the ECO's mesh budget, which MESH_BUDGET gives in ps.
  # Without it the flow and sign-off keep 382 ps.
  dict set budget mesh $::env(MESH_BUDGET)
}
if {$shift} {
  dict for {interface value} $budget {
    dict set budget $interface [expr {0.30 * $core_period}]
  }
}
if {$mode eq "flow"} {
  # With scan_en free, the flow times scan_en through the scan enable tree and the scan
  # output gates within one functional period. Those paths exist only in shift mode.
  dict set budget scan 0

  # The flow builds the base to the ECO revision's mesh budget of 473 ps, so that the ECO
  # can keep the base's cells and placement.
  dict set budget mesh 473
}

# Mesh links
set mesh_inputs [get_ports {mesh*_req_credit mesh*_rsp_valid mesh*_rsp_data[*]}]
set mesh_outputs [get_ports {mesh*_req_valid mesh*_req_data[*] mesh*_rsp_credit mesh*_link_up}]
set_input_delay {*}$core -max [dict get $budget mesh] $mesh_inputs
set_input_delay {*}$core -min 0 $mesh_inputs
set_output_delay {*}$core -max [dict get $budget mesh] $mesh_outputs
set_output_delay {*}$core -min 0 $mesh_outputs

# Trace bus
set trace_outputs [get_ports {trace_valid trace_data[*]}]
set_output_delay {*}$core -max [dict get $budget trace] $trace_outputs
set_output_delay {*}$core -min 0 $trace_outputs

# AHB-Lite register port and interrupt, on ahb_hclk
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$bus -max [dict get $budget ahb] $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set_output_delay {*}$bus -max [dict get $budget ahb] $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# Scan
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max [dict get $budget scan] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max [dict get $budget scan] $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
if {$mode eq "flow"} {
  # With scan_en free, the flow also times the partitions' scan outputs through their
  # scan_en gates to the west edge within one functional period, a path that exists only
  # in shift mode. The flow bounds it by the shift mode's time for it instead.
  set_max_delay [expr {0.70 * 10000}] -to $scan_outputs
}
if {$mode eq "func"} {
  # The scan inputs on the west edge reach chains across the whole die. Their data counts
  # only in shift mode, since func mode holds scan_en at 0, so here they are bounded by the
  # shift mode's time for them rather than by one functional period.
  set_max_delay [expr {0.70 * 10000}] -from [get_ports {scan_in[*]}]
}

# CORE RESET
if {$shift} {
  # The test bypass drives every reset from the pin in shift mode, so the pin is timed.
  set_input_delay {*}$core -max [dict get $budget scan] [get_ports core_rst_n]
  set_input_delay {*}$core -min 0 [get_ports core_rst_n]
} else {
  # The pin is asynchronous and meets only the reset synchronizer. The bound keeps its
  # wire within one core period of that synchronizer, and hold has no meaning there.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
  if {$mode eq "flow"} {
    # Shift mode times the pin's hold at the synchronizer's first stage too, so the flow,
    # which repairs hold for both modes, gives it the shift mode's earliest arrival.
    set_input_delay {*}$core -min 0 [get_ports core_rst_n]
  } else {
    set_false_path -hold -from [get_ports core_rst_n]
  }
}

# CLOCK CROSSINGS
# The AHB bridge passes each access through a toggle handshake whose data is held until the
# acknowledge returns through two synchronizer flops. A bound of one core period keeps the
# held data ahead of the toggle at the far side. Hold between the asynchronous clocks has
# no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
