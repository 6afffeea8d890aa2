# STAGE TIMING REPORT
# Times a saved stage at both corners in func mode: the level's own constraints with scan
# shift off, rather than the flow's, which leave scan_en free.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set ::env(SIGNOFF_MODE) func
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_timing.rpt
set summary_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_summary.txt

# PATHS
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner slow
  report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  check_setup -verbose
}
set channel [open $report_file w]
puts $channel $paths
close $channel

# SUMMARY
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set flops 0
set gates 0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    incr flops
  }
  if {[string match ICG* [$master getName]]} {
    incr gates
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

set lines [list \
  "stage            $::env(REPORT_STAGE)" \
  "cells            $cells" \
  "flops            $flops" \
  "clock_gates      $gates" \
  "cell_area_um2    [format %.1f $cell_area]" \
  "macros           $macros" \
  "macro_area_um2   [format %.1f $macro_area]" \
  "core_area_um2    [format %.1f $core_area]" \
  "utilization_pct  [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]" \
  "setup_wns_ps     [format %.1f [worst_slack -max -corner slow]]" \
  "setup_tns_ps     [format %.1f [total_negative_slack -max -corner slow]]" \
  "hold_wns_ps      [format %.1f [worst_slack -min -corner fast]]"]
set channel [open $summary_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
