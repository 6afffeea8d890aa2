# STAGE TIMING REPORT
# Times a saved stage at both corners in func mode: the level's own constraints with scan
# shift off, rather than the flow's, which leave scan_en free. Wires are estimated from the
# placement up to the clock tree, taken from the global routes, and extracted once routed.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set stage [scan $::env(REPORT_STAGE) %d]
set ::clock_tree_built [expr {$stage >= 4}]
set ::env(SIGNOFF_MODE) func
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
if {[string match 5_1_* $::env(REPORT_STAGE)]} {
  estimate_parasitics -global_routing
} elseif {$stage >= 5} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE)_report.spef
  read_spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE)_report.spef
} else {
  if {$stage == 4} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

set report_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_timing.rpt
set summary_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_summary.txt

# PATHS
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner slow
  report_checks -path_delay max -group_path_count 5 -digits 1 -corner fast
  report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast
  report_checks -path_delay min -group_path_count 5 -digits 1 -corner slow
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  check_setup -verbose
}
set channel [open $report_file w]
puts $channel $paths
close $channel

# CELLS AND AREA
# Utilization counts cells, taps and macros over the core, without fill and decap.
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set tap_area 0.0
set flops 0
set gates 0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match DECAP* $name] || [string match FILLER* $name]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set lines [list \
  "stage            $::env(REPORT_STAGE)" \
  "cells            $cells" \
  "flops            $flops" \
  "clock_gates      $gates" \
  "cell_area_um2    [format %.1f $cell_area]" \
  "macros           $macros" \
  "macro_area_um2   [format %.1f $macro_area]" \
  "core_area_um2    [format %.1f $core_area]" \
  "utilization_pct  [format %.1f $utilization]"]

# SLACK
foreach corner {slow fast} {
  lappend lines \
    "setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]" \
    "setup_tns_${corner}_ps [format %.1f [total_negative_slack -max -corner $corner]]" \
    "hold_wns_${corner}_ps  [format %.1f [worst_slack -min -corner $corner]]" \
    "hold_tns_${corner}_ps  [format %.1f [total_negative_slack -min -corner $corner]]"
}

# CLOCK ARRIVAL
# Register clock pins only, each at the middle of its early and late arrival, as the port
# budgets count them. The sign-off helper that the constraints source measures them.
proc register_arrivals {clock} {
  set arrivals {}
  if {[info commands ::clock_arrival::sinks] ne ""} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      dict set arrivals $corner [dict values $pins]
    }
  } else {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend arrivals $corner [sta::time_sta_ui $time]
      }
    }
  }
  return $arrivals
}

if {$stage >= 4} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict for {corner times} [register_arrivals $name] {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend lines [format "clock_%s_%s_ps  latency %.1f to %.1f, mean %.1f, spread %.1f" \
        $name $corner $low $high $mean [expr {$high - $low}]]
    }
  }
}

set channel [open $summary_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
