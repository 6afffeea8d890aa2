# Holds a placed level to the floorplan and scan targets of the specification.
# Reads LEVEL, DEF, LEFS, MAX_ROUTING_LAYER and the outline variables from the environment.

set level $::env(LEVEL)
set failures {}
set notes {}

proc fail {text} {
  global failures
  lappend failures $text
}

proc note {text} {
  global notes
  lappend notes $text
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $micron}]
set die_height [expr {[$die dy] / $micron}]

proc um {value} {
  global micron
  return [expr {$value / $micron}]
}

# UTILIZATION
# Standard cells, taps and macros over the core, without fill or decap.
set planned_utilization [dict create aex_agent 54.0 aex_checker 52.0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match "CORE_SPACER" $type] || [string match "*FILL*" [$master getName]] || [string match "*DECAP*" [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
note [format "utilization %.1f%% of a %.1f x %.1f um core" $utilization [um [$core dx]] [um [$core dy]]]
if {[dict exists $planned_utilization $level]} {
  set planned [dict get $planned_utilization $level]
  if {$utilization > $planned} {
    fail [format "utilization %.1f%% is over the planned %.1f%%" $utilization $planned]
  }
}

# THRESHOLD MIX
# SLVT may be at most 35% of a level's standard cells; fill, taps and macros aside.
set counted 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match "*FILL*" $name] || [string match "*TAP*" $name] || [string match "*DECAP*" $name]} {
    continue
  }
  incr counted
  if {[string match "*_ASAP7_75t_SL" $name]} {
    incr slvt
  }
}
set slvt_share [expr {$counted ? 100.0 * $slvt / $counted : 0.0}]
note [format "SLVT %.1f%% of %d cells" $slvt_share $counted]
if {$slvt_share > 35.0} {
  fail [format "SLVT is %.1f%% of the cells, over 35%%" $slvt_share]
}

# MACROS AND KEEP-OUTS
# A memory's pins (all on its master's west edge) face the logic: one in the west half is
# mirrored (MY) so that they face east, one in the east half stands R0. The checker's lock
# rings are the exception.
set halo [expr {[lindex $::env(MACRO_PLACE_HALO) 0]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core_middle [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[regexp {g_ring} $name]} {
    # The lock rings stand either side of the middle with their pins toward their banks.
    set expected [expr {$centre < $core_middle ? "R0" : "MY"}]
    if {$orientation ne $expected} {
      fail "lock ring $name at x = [format %.1f $centre] um is $orientation, its pins need $expected"
    }
  } elseif {$level ne "aex_top"} {
    set expected [expr {$centre < $core_middle ? "MY" : "R0"}]
    if {$orientation ne $expected} {
      fail "macro $name at x = [format %.1f $centre] um is $orientation, its pins need $expected"
    }
  }

  # Keep-out
  set xmin [expr {[$box xMin] - $halo * $micron + 1}]
  set ymin [expr {[$box yMin] - $halo * $micron + 1}]
  set xmax [expr {[$box xMax] + $halo * $micron - 1}]
  set ymax [expr {[$box yMax] + $halo * $micron - 1}]
  foreach other [$block getInsts] {
    set master [$other getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" && ![string match "CORE_*" [$master getType]]} {
      continue
    }
    if {[string match "*TAP*" [$master getName]]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > $xmin && [$cell xMin] < $xmax && [$cell yMax] > $ymin && [$cell yMin] < $ymax} {
      fail "cell [$other getName] lies in the keep-out of $name"
      break
    }
  }
}

# CHECKER MEMORY COLUMNS
# Each bank's two stores stand in one column, banks 0 and 1 west of the middle, 2 and 3 east.
if {$level eq "aex_checker"} {
  set columns [dict create]
  foreach inst $macros {
    set name [$inst getName]
    if {[regexp {g_bank\\?\[(\d)\\?\]} $name -> bank]} {
      dict lappend columns $bank [um [[$inst getBBox] xMin]]
    }
  }
  foreach bank {0 1 2 3} {
    if {![dict exists $columns $bank]} {
      fail "bank $bank has no memories"
      continue
    }
    set xs [lsort -unique -real [dict get $columns $bank]]
    if {[llength [dict get $columns $bank]] != 2 || [llength $xs] != 1} {
      fail "bank $bank memories are not two in one column: $xs"
      continue
    }
    set west [expr {[lindex $xs 0] < $core_middle}]
    if {$west != ($bank < 2)} {
      fail "bank $bank memories stand on the wrong side of the middle"
    }
  }
}

# TOP PARTITIONS
# West to east A0, A1, checker, A2, A3; A2 and A3 mirrored; every channel, band and column
# at most 10 um.
set channel_limit 10.0
if {$level eq "aex_top"} {
  set order {u_agent0 u_agent1 u_checker u_agent2 u_agent3}
  set orientations {R0 R0 R0 MY MY}
  set previous_east [um [$die xMin]]
  foreach name $order orientation $orientations {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "partition $name is missing"
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      fail "partition $name is [$inst getOrient], planned $orientation"
    }
    set gap [expr {[um [$box xMin]] - $previous_east}]
    if {$gap < 0 || $gap > $channel_limit} {
      fail [format "gap of %.2f um west of %s is not within 0 to %.0f um" $gap $name $channel_limit]
    }
    set south [expr {[um [$box yMin]] - [um [$die yMin]]}]
    set north [expr {[um [$die yMax]] - [um [$box yMax]]}]
    if {$south > $channel_limit || $north > $channel_limit} {
      fail [format "bands beside %s are %.2f um (south) and %.2f um (north), over %.0f um" $name $south $north $channel_limit]
    }
    set previous_east [um [$box xMax]]
  }
  set east_column [expr {[um [$die xMax]] - $previous_east}]
  if {$east_column > $channel_limit} {
    fail [format "east column of %.2f um is over %.0f um" $east_column $channel_limit]
  }
  # REGIONS
  # Every register that the floorplan gives a region stands inside it, and the trace output
  # region holds registers and lies in the east column.
  source $::env(FLOW_DIR)/aex_top/region_members.tcl
  set planned_regions {trace_output}
  set region_boxes [dict create]
  foreach region [$block getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set region_boxes [$region getName] $boxes
  }
  foreach name $planned_regions {
    if {![dict exists $region_boxes $name]} {
      fail "region $name is missing"
      continue
    }
    foreach box [dict get $region_boxes $name] {
      lassign $box x0 y0 x1 y1
      if {$name eq "trace_output" && ($x1 != [$core xMax] || $x0 < [[[$block findInst u_agent3] getBBox] xMax])} {
        fail [format "region trace_output at x %.2f to %.2f um is not the east column" [um $x0] [um $x1]]
      }
    }
  }
  set members [dict create]
  foreach inst [$block getInsts] {
    set name [region_of [$inst getName]]
    if {$name eq ""} continue
    dict incr members $name
    if {![dict exists $region_boxes $name]} continue
    set box [$inst getBBox]
    set inside 0
    foreach region_box [dict get $region_boxes $name] {
      lassign $region_box x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        set inside 1
      }
    }
    if {!$inside} {
      fail [format "register %s at (%.2f, %.2f) um lies outside its region %s" [$inst getName] \
        [um [$box xMin]] [um [$box yMin]] $name]
    }
  }
  foreach name $planned_regions {
    if {![dict exists $members $name]} {
      fail "region $name holds no register"
    } else {
      note "region $name holds [dict get $members $name] registers"
    }
  }

  set aspect [expr {$die_width / $die_height}]
  note [format "die %.2f x %.2f um, aspect %.2f" $die_width $die_height $aspect]
  if {$aspect < 5.0 || $aspect > 7.0} {
    fail [format "die aspect %.2f is not a strip of about 6:1" $aspect]
  }
}

# PIN SIDES
# Each port's pin shapes are held to its edge and, where the plan gives one, its window.
proc pin_side {bterm} {
  global block
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMax] >= [$die yMax]} { return [list north $x $y] }
      if {[$box yMin] <= [$die yMin]} { return [list south $x $y] }
      if {[$box xMin] <= [$die xMin]} { return [list west $x $y] }
      if {[$box xMax] >= [$die xMax]} { return [list east $x $y] }
      return [list inside $x $y]
    }
  }
  return [list none 0 0]
}

proc expect_side {pattern side {from {}} {to {}}} {
  global block
  set matched 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    incr matched
    lassign [pin_side $bterm] found x y
    if {$found ne $side} {
      fail "pin $name is on the $found edge, planned $side"
      continue
    }
    set along [um [expr {$side eq "north" || $side eq "south" ? $x : $y}]]
    if {$from ne {} && ($along < $from || $along > $to)} {
      fail [format "pin %s at %.2f um lies outside %.2f to %.2f um of the %s edge" $name $along $from $to $side]
    }
  }
  if {$matched == 0} {
    fail "no pin matches $pattern"
  }
}

if {$level eq "aex_agent"} {
  source $::env(FLOW_COMMON)/link_window.tcl
  note [format "link window %.2f to %.2f um" $link_window_start $link_window_end]
  foreach pattern {link_up req_* rsp_*} {
    expect_side $pattern north $link_window_start $link_window_end
  }
  expect_side cmp_* east 0 [expr {$die_height / 2}]
} elseif {$level eq "aex_checker"} {
  # Near streams at the south ends of the side edges, far streams from the south band
  expect_side cmp1_* west 0 [expr {$die_height / 2}]
  expect_side cmp2_* east 0 [expr {$die_height / 2}]
  expect_side cmp0_* south 0 [expr {0.5 * $die_width}]
  expect_side cmp3_* south [expr {0.5 * $die_width}] $die_width
  expect_side core_clk north [expr {0.45 * $die_width}] [expr {0.55 * $die_width}]
} elseif {$level eq "aex_top"} {
  set quarter [expr {$die_width / 4}]
  foreach link {0 1 2 3} {
    expect_side mesh${link}_* north [expr {$link * $quarter}] [expr {($link + 1) * $quarter}]
  }
  # The ECO revision moves the trace bus to the east half of the south edge.
  if {[info exists ::env(TRACE_EDGE)] && $::env(TRACE_EDGE) eq "south"} {
    expect_side trace_* south [expr {0.5 * $die_width}] $die_width
  } else {
    expect_side trace_* east
  }
  foreach pattern {ahb_* irq core_rst_n scan_*} {
    expect_side $pattern west
  }
  expect_side test_mode west
  expect_side core_clk north [expr {0.45 * $die_width}] [expr {0.55 * $die_width}]
}

# ROUTING LAYERS
# Every pin stays at or below the level's top routing layer.
set tech [ord::get_db_tech]
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set planned_layer [dict get {aex_agent M6 aex_checker M6 aex_top M7} $level]
if {$::env(MAX_ROUTING_LAYER) ne $planned_layer} {
  fail "the flow routes to $::env(MAX_ROUTING_LAYER), planned $planned_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName], above $planned_layer"
      }
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through scan flops, by SI pins, to scan_out[i], with
# buffers and inverters followed; at most 1,000 flops a chain, every scan flop on one.
proc through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Spare flops stand outside the chains with their clocks tied, until a metal fix wires
# one into a leaf and a chain.
proc spare_flop {inst} {
  set clock [[$inst findITerm CLK] getNet]
  return [expr {[string match "spare_*" [$inst getName]] && $clock ne "NULL"
    && [string match "spare_*_tie_lo" [$clock getName]]}]
}

set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    if {[spare_flop $inst]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
note "$spare_flops spare flops with tied clocks stand outside the chains"
set chained 0
set chains 0
set free_places 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$level eq "aex_top" && $index >= 6} {
    set reaches 0
    foreach iterm [through_buffers $net] {
      if {[[[$iterm getInst] getMaster] isBlock] && [string match "scan_in*" [[$iterm getMTerm] getName]]} {
        set reaches 1
      }
    }
    if {!$reaches} {
      fail "scan_in\[$index\] reaches no partition's scan input"
    }
    continue
  }
  set length 0
  set seen [dict create]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [through_buffers $net] {
      if {[[$iterm getMTerm] getName] ne "SI"} {
        continue
      }
      set flop [$iterm getInst]
      if {[dict exists $seen [$flop getName]]} {
        fail "chain $index loops at [$flop getName]"
        break
      }
      dict set seen [$flop getName] 1
      incr length
      foreach out [$flop getITerms] {
        if {[$out isOutputSignal]} {
          set next [$out getNet]
        }
      }
    }
    set net $next
  }
  if {$length == 0 && $level ne "aex_top"} {
    fail "chain $index holds no flop"
  }
  if {$length > 1000} {
    fail "chain $index holds $length flops, over 1,000"
  }
  incr chains
  incr chained $length
  if {$length > 0} {
    set free_places [expr {$free_places + 1000 - $length}]
  }
}
note "$chains chains hold $chained of $scan_flops scan flops"
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops lie on a chain of this level"
}
if {$level eq "aex_top" && $free_places < 100} {
  fail "the top's chains keep $free_places places free, under 100"
}

# VERDICT
foreach line $notes {
  puts "NOTE $level: $line"
}
foreach line $failures {
  puts "FAIL $level: $line"
}
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL $level: [llength $failures] failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS $level"
exit 0
