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
# The completion ring has a typical view only, so it carries a wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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
set data_inputs [get_ports {core_rst_n scan_en test_mode scan_in[*] part_id[*] link_up req_credit rsp_valid rsp_data[*] cmp_credit[*] run_phase[*] rb_req rb_write rb_addr[*] rb_wdata[*] trace_mode[*] trace_bank[*] trace_agent[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every budget counts from the mean clock arrival at this level's registers, and its figures
# are the specification's measured budgets. The shift mode gives each port 30% of its
# period. The hold budgets are the top's least arrivals, which the shift clock's period
# does not change.
set core [at_mean_arrival core_clk]
set budget [dict create link_in 219 link_out 384 stream 665 credit 570 control 344 bus 605 run_out 558 bus_out 575 trace 583 scan 382 scan_out 382]
set hold_budget [dict create link_out -8 stream 0 control 33 bus 85 run_out -3 bus_out 0 trace -41]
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

# Mesh link, through the top's port flops and, on the way out, the link's partition stage
set link_inputs [get_ports {link_up req_credit rsp_valid rsp_data[*]}]
set link_outputs [get_ports {req_valid req_data[*] rsp_credit}]
set_input_delay {*}$core -max [dict get $budget link_in] $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max [dict get $budget link_out] $link_outputs
set_output_delay {*}$core -min [dict get $hold_budget link_out] $link_outputs

# Completion stream to the checker's ingress registers
set stream_outputs [get_ports {cmp_valid cmp_data[*]}]
set_output_delay {*}$core -max [dict get $budget stream] $stream_outputs
set_output_delay {*}$core -min [dict get $hold_budget stream] $stream_outputs

# Stream credits from the checker: 242 ps inside the agent for the credit counters
set credit_inputs [get_ports {cmp_credit[*]}]
set_input_delay {*}$core -max [dict get $budget credit] $credit_inputs
set_input_delay {*}$core -min 0 $credit_inputs

# Run control, register bus and straps, between registers of the top and of the agent. The
# register bus's address, data and trace settings come from the hub in the middle of the
# strip and take longer to reach A0 and A3 than the run control does.
set control_inputs [get_ports {core_rst_n part_id[*] run_phase[*] rb_req}]
set bus_inputs [get_ports {rb_write rb_addr[*] rb_wdata[*] trace_mode[*] trace_bank[*] trace_agent[*]}]
set run_outputs [get_ports {init_done run_done drained readback_done ort_busy[*]}]
set bus_outputs [get_ports {rb_ack rb_error rb_rdata[*]}]
set_input_delay {*}$core -max [dict get $budget control] $control_inputs
set_input_delay {*}$core -min [dict get $hold_budget control] $control_inputs
set_input_delay {*}$core -max [dict get $budget bus] $bus_inputs
set_input_delay {*}$core -min [dict get $hold_budget bus] $bus_inputs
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
