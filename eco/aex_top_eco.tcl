source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# BASE DATABASE
read_db $::env(ECO_BASE_DIR)/6_final.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ECO CONSTRAINTS
# The base's parasitics are read before the constraints, so that the port budgets count from
# the mean clock arrival with the wires, and again after them, so that the port loads that
# the constraints set are timed.
read_spef $::env(ECO_BASE_DIR)/6_final.spef
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_BASE_DIR)/6_final.spef
set_propagated_clock [all_clocks]
utl::info FLW 154 "Port budgets count from [get_full_name [lindex [at_mean_arrival core_clk] end]] on the base's routed wires."
source $::env(PLATFORM_DIR)/setRC.tcl

proc report_slack {label} {
  foreach corner {slow fast} {
    utl::report [format "ECO %-6s %-4s setup %8.1f ps  tns %8.1f ps  hold %8.1f ps  tns %8.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
report_slack base

# START STATE
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# TRACE PINS
# The trace bus leaves the south edge at its east end, below the trace output region, with
# trace_valid easternmost and trace_data westward from bit 0. The pins take every third M5
# track from the core's east edge, as the mesh pins do on the north edge.
set pin_layer [[ord::get_db_tech] findLayer M5]
set tracks [lsort -integer -decreasing [[$block findTrackGrid $pin_layer] getGridX]]
set pitch [expr {3 * ([lindex $tracks 0] - [lindex $tracks 1])}]
set pin_width [expr {round(0.024 * $micron)}]
set core [$block getCoreArea]

# The M5 straps of the south band start just inside the core, so a pin on a track beside
# one would have no way north. Tracks within spacing of a strap are skipped.
set band_north [expr {[$core yMin] + round($::env(TOP_BAND) * $micron)}]
set clearance [expr {$pin_width / 2 + [$pin_layer getSpacing]}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $pin_layer && [$box yMin] < $band_north} {
        lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}

set names [concat trace_valid [lsort -dictionary [lmap port [get_ports {trace_data[*]}] {get_name $port}]]]
if {[llength $names] != 73} {
  utl::error FLW 140 "Found [llength $names] trace ports, not 73."
}
set sites {}
set last [expr {[$core xMax] + $pitch}]
foreach x $tracks {
  if {[llength $sites] == [llength $names]} {
    break
  }
  if {$x > [$core xMax] || $last - $x < $pitch} {
    continue
  }
  set free 1
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set free 0
    }
  }
  if {$free} {
    lappend sites $x
    set last $x
  }
}
if {[llength $sites] < [llength $names]} {
  utl::error FLW 148 "Only [llength $sites] free M5 tracks for [llength $names] trace pins."
}

global_route -start_incremental
source $::env(PRE_GLOBAL_ROUTE_TCL)

foreach name $names x $sites {
  place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $micron}] 0.042] \
    -pin_size {0.024 0.084} -force_to_die_boundary
}
set moved_nets {}
foreach name $names {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  if {[$box yMin] != 0} {
    utl::error FLW 141 "Pin $name did not reach the south edge."
  }
  lappend moved_nets [$bterm getNet]
}
utl::info FLW 142 [format "Placed %d trace pins on the south edge from x %.3f to %.3f um." \
  [llength $names] [expr {double([lindex $sites end]) / $micron}] [expr {double([lindex $sites 0]) / $micron}]]

# REROUTE
# The moved pins' nets lose their wires and are routed again. Every other wire stays.
foreach net $moved_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -droute_end_iter 64 -verbose 1

proc check_route {} {
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log]
  utl::info FLW 143 "Routed with $violations violations and $antennas antenna violations."
  if {$violations > 0 || $antennas > 0} {
    utl::error FLW 144 "The ECO's route is not clean."
  }
}
check_route

# ROUTED TIMING
# The moved nets are timed on extracted wires, as the final report times the base.
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/5_eco.spef
  read_spef $::env(OBJECTS_DIR)/5_eco.spef
}
extract_routed
report_slack routed

# TIMING REPAIR
# Only a check that the changed layout misses is repaired, with no margin, so that a change
# that keeps its slack adds no cell and moves none.
set repairs {}
if {[worst_slack -max] < 0} {
  lappend repairs -setup
}
if {[worst_slack -min] < 0} {
  lappend repairs -hold
}
if {[llength $repairs] > 0} {
  global_route -start_incremental
  source $::env(FLOW_COMMON)/dont_use.tcl
  repair_timing {*}$repairs -setup_margin 0 -hold_margin 0

  # New, resized and moved cells take legal places among the unchanged ones, which are locked.
  # Fill is taken out only within 5 um and one row of them, and put back once they stand.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $start $name] || [dict get $start $name] ne $now} {
      lappend changed $inst
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach [expr {round(5 * $micron)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
      continue
    }
    set fill [$inst getBBox]
    foreach cell $changed {
      set box [$cell getBBox]
      if {[$fill xMax] > [$box xMin] - $reach && [$fill xMin] < [$box xMax] + $reach
          && [$fill yMax] > [$box yMin] - $row_height && [$fill yMin] < [$box yMax] + $row_height} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_route
  extract_routed
  report_slack repair
  utl::info FLW 145 "Timing repair changed [llength $changed] cells."
} else {
  utl::info FLW 146 "The routed change meets setup and hold at both corners, so no cell is changed."
}

# ECO DATABASE
# Written as the routed stage of the ECO's own work folder, which the flow's final steps
# then take to the final database, DEF, netlist, SPEF and GDS.
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
