source /opt/signoff/sdc.tcl

# MODE
# The flow times the functional period with scan_en free, so that shift paths get hold
# repair beside the functional ones. Sign-off names func or shift.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# CLOCK
if {$shift} {
  set period 10000
} else {
  set period 909
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The bank stores and lock rings have typical views only, so they carry a wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# TEST MODE
if {$shift} {
  # Shift mode holds the scan muxes on SI, the clock gates open.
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
set data_inputs [get_ports {core_rst_n scan_en test_mode scan_in[*] cmp*_valid cmp*_data[*] run_phase[*] rb_req rb_write rb_addr[*] rb_wdata[*] trace_mode[*] trace_bank[*] trace_agent[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every budget counts from the mean clock arrival at this level's registers, and its figures
# are the specification's measured budgets. The shift mode gives each port 30% of its
# period. The hold budgets are the top's least arrivals, which the shift clock's period
# does not change.
set core [at_mean_arrival core_clk]
set budget [dict create far_stream 712 near_stream 233 credit 675 control 302 request 452 run_out 352 bus_out 369 trace 372 scan 382 scan_out 382]
set hold_budget [dict create far_stream 163 near_stream 34 credit 0 control 41 request 151 run_out 0 bus_out 0 trace 0]
if {$shift} {
  dict for {interface value} $budget {
    dict set budget $interface [expr {0.30 * $period}]
  }
}
if {$mode eq "flow"} {
  # With scan_en free, the flow times scan_en through the scan enable tree within one
  # functional period, a path that exists only in shift mode, so the scan inputs take no
  # budget here. The scan outputs keep the func budget, their tightest.
  dict set budget scan 0
}

# Completion streams from the agents, from the top's measured arrivals. A0 and A3 stand
# beyond the near partitions, so their streams cross up to 300 um of the band and arrive
# late even at FF, while A1's and A2's abut the checker.
set far_stream_inputs [get_ports {cmp0_valid cmp0_data[*] cmp3_valid cmp3_data[*]}]
set near_stream_inputs [get_ports {cmp1_valid cmp1_data[*] cmp2_valid cmp2_data[*]}]
set_input_delay {*}$core -max [dict get $budget far_stream] $far_stream_inputs
set_input_delay {*}$core -min [dict get $hold_budget far_stream] $far_stream_inputs
set_input_delay {*}$core -max [dict get $budget near_stream] $near_stream_inputs
set_input_delay {*}$core -min [dict get $hold_budget near_stream] $near_stream_inputs

# Stream credits back to the agents, registered here
set credit_outputs [get_ports {cmp*_credit[*]}]
set_output_delay {*}$core -max [dict get $budget credit] $credit_outputs
set_output_delay {*}$core -min [dict get $hold_budget credit] $credit_outputs

# Run control and register bus, between registers of the top and of the checker. The bus
# request comes from the hub's own register and arrives later than the rest.
set control_inputs [get_ports {core_rst_n run_phase[*] rb_write rb_addr[*] rb_wdata[*] trace_mode[*] trace_bank[*] trace_agent[*]}]
set request_inputs [get_ports rb_req]
set run_outputs [get_ports {clear_done idle compare_done compare_pass}]
set bus_outputs [get_ports {rb_ack rb_error rb_rdata[*]}]
set_input_delay {*}$core -max [dict get $budget control] $control_inputs
set_input_delay {*}$core -min [dict get $hold_budget control] $control_inputs
set_input_delay {*}$core -max [dict get $budget request] $request_inputs
set_input_delay {*}$core -min [dict get $hold_budget request] $request_inputs
set_output_delay {*}$core -max [dict get $budget run_out] $run_outputs
set_output_delay {*}$core -min [dict get $hold_budget run_out] $run_outputs
set_output_delay {*}$core -max [dict get $budget bus_out] $bus_outputs
set_output_delay {*}$core -min [dict get $hold_budget bus_out] $bus_outputs

# Trace events, toward the top's event registers
set trace_outputs [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$core -max [dict get $budget trace] $trace_outputs
set_output_delay {*}$core -min [dict get $hold_budget trace] $trace_outputs

# Scan
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max [dict get $budget scan] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max [dict get $budget scan_out] $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
