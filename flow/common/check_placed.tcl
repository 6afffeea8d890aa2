# PLACED DESIGN CHECKS
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply.
source $::env(SCRIPTS_DIR)/load.tcl
set failures {}

# CONSTRAINTS
# The level's own SDC is read again in each mode, func last, and every warning it raises
# counts. Unconstrained endpoints are then looked for in func mode.
load_design $::env(CHECK_STAGE).odb 3_place.sdc
foreach mode {shift flow func} {
  set ::env(SIGNOFF_MODE) $mode
  set sdc_log $::env(LOG_DIR)/check_sdc_$mode.log
  log_begin $sdc_log
  read_sdc $::env(LEVEL_SDC)
  log_end
  set channel [open $sdc_log r]
  foreach line [split [read $channel] \n] {
    # Each reading after the first defines the clocks anew, which is expected here.
    if {[regexp {^\[?(WARNING|ERROR)} $line] && ![string match *STA-9735* $line]} {
      lappend failures "constraint ($mode): $line"
    }
  }
  close $channel
}

estimate_parasitics -placement
report_worst_slack -max
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
foreach line [split $unconstrained \n] {
  if {[string trim $line] ne ""} {
    lappend failures "timing: $line"
  }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "supply: $net_name grid: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 131 "[llength $failures] placed design checks failed."
}
puts "All placed design checks passed."
