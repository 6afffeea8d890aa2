# ROUTED LEVEL
# The constraints take their flow mode unless SIGNOFF_MODE names another, so shift paths are
# timed beside the functional ones, as the routed repair timed them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# SETTINGS
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set setup_threshold 50.0
if {[info exists ::env(RECOVERY_SETUP_SLACK)]} {
  set setup_threshold $::env(RECOVERY_SETUP_SLACK)
}
set hold_threshold 20.0
if {[info exists ::env(RECOVERY_HOLD_SLACK)]} {
  set hold_threshold $::env(RECOVERY_HOLD_SLACK)
}

set block [ord::get_db_block]
set db [ord::get_db]
set level $::env(DESIGN_NAME)
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# Count and area per key
proc tally {table_name key count area} {
  upvar $table_name table
  set old {0 0.0}
  if {[dict exists $table $key]} {
    set old [dict get $table $key]
  }
  dict set table $key [list [expr {[lindex $old 0] + $count}] [expr {[lindex $old 1] + $area}]]
}

proc table_line {label entry} {
  global core_area
  lassign $entry count area
  return [format "%-30s %6d cells %9.1f um2 %6.2f points" $label $count $area [expr {100.0 * $area / $core_area}]]
}

# Cell function without drive and threshold, a flop as its scan twin
proc family {master_name} {
  set base $master_name
  regexp {^(.*?)x[0-9p]+f?_ASAP7} $master_name -> base
  return [string map {DFFHQN SDFH} $base]
}

# First two levels, or the first where the second is the register itself
proc hierarchy_unit {name} {
  set levels [split $name .]
  if {[llength $levels] > 2} {
    return [join [lrange $levels 0 1] .]
  }
  if {[llength $levels] == 2} {
    return [lindex $levels 0]
  }
  return ""
}

# SYNTHESIZED NETLIST
set netlist_file [file join $::env(WORK_HOME) synth netlist.v]
if {[info exists ::env(SYNTH_NETLIST)]} {
  set netlist_file $::env(SYNTH_NETLIST)
}
set synthesized [dict create]
set channel [open $netlist_file r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+(\w+_ASAP7_75t_\w+)\s+\\?(\S+)\s+\($} $line -> master name]} {
    dict set synthesized $name $master
  }
}
close $channel
if {![dict size $synthesized]} {
  utl::error FLW 150 "No cell found in $netlist_file."
}

# KIND OF EVERY CELL
# Cells are keyed by their name without the database's escapes. A synthesized cell counts
# as logic at its synthesized size, plus scan and resize for its growth. Added cells count by
# the step that added them, which their names tell.
set cells {}
set inst_of [dict create]
set kind [dict create]
set area [dict create]
set grown [dict create]
set fill_cells 0
set matched 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [string map {\\ ""} [$inst getName]]
  set cell_area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  if {[$master isFiller] || [string match DECAP* $master_name] || [string match FILLER* $master_name]} {
    incr fill_cells
    continue
  }
  lappend cells $name
  dict set inst_of $name $inst
  dict set area $name $cell_area
  if {[string match TAPCELL* $master_name]} {
    dict set kind $name tap
  } elseif {[string match TIE* $master_name]} {
    dict set kind $name tie
  } elseif {[string match ICG* $master_name] || [regexp {^(clkbuf|clkload|cts)} $name]} {
    dict set kind $name clock
  } elseif {[dict exists $synthesized $name]} {
    dict set kind $name logic
    set synthesized_master [$db findMaster [dict get $synthesized $name]]
    set base [master_area $synthesized_master]
    dict set area $name $base
    # The scan swap keeps drive and threshold, so growth past the scan twin is resizing.
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$synthesized_master getName] -> drive flavor]} {
      set twin [master_area [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]]
      dict set grown $name scan [expr {$twin - $base}]
      set base $twin
    }
    dict set grown $name resize [expr {$cell_area - $base}]
    if {[family $master_name] eq [family [$synthesized_master getName]]} {
      incr matched
    }
  } elseif {[string match hold* $name]} {
    dict set kind $name hold
  } elseif {[regexp {^(input|output)\d} $name]} {
    dict set kind $name port
  } elseif {[string match remap* $name]} {
    dict set kind $name restructure
  } else {
    dict set kind $name repair
  }
}
# Repair takes out or changes a few percent of the synthesized cells, another netlist far more.
if {$matched < 0.9 * [dict size $synthesized]} {
  utl::error FLW 151 "Only $matched of the [dict size $synthesized] cells of $netlist_file are in the routed level as synthesized."
}
utl::info FLW 152 "$matched of the [dict size $synthesized] synthesized cells are in the routed level as synthesized."

# UNITS
# Synthesis left most logic without a hierarchical name, and added cells have none. Such a
# cell takes the unit that most of its loads have, nearest loads first, and failing that the
# unit of its drivers.
set subunit [dict create]
set loads [dict create]
set drivers [dict create]
foreach name $cells {
  if {[dict get $kind $name] eq "tap"} {
    dict set subunit $name none
    continue
  }
  set unit [hierarchy_unit $name]
  if {$unit ne ""} {
    dict set subunit $name $unit
    continue
  }
  if {[dict exists $synthesized $name] && ![regexp {^_\d+_$} $name]} {
    dict set subunit $name $level
    continue
  }
  set inst [dict get $inst_of $name]
  dict set loads $name {}
  dict set drivers $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [$iterm getIoType]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set other_name [string map {\\ ""} [[$other getInst] getName]]
      if {$direction eq "OUTPUT" && [$other getIoType] eq "INPUT"} {
        dict lappend loads $name $other_name
      } elseif {$direction eq "INPUT" && [$other getIoType] eq "OUTPUT"} {
        dict lappend drivers $name $other_name
      }
    }
  }
}

# Unit by vote, one ring of neighbours per round
proc spread_units {neighbours} {
  upvar subunit subunit
  set open {}
  foreach name [dict keys $neighbours] {
    if {![dict exists $subunit $name]} {
      lappend open $name
    }
  }
  while {[llength $open]} {
    set found [dict create]
    set still_open {}
    foreach name $open {
      set votes [dict create]
      foreach other [dict get $neighbours $name] {
        if {[dict exists $subunit $other] && [dict get $subunit $other] ne "none"} {
          dict incr votes [dict get $subunit $other]
        }
      }
      if {[dict size $votes]} {
        set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]]
        dict set found $name [lindex $ranked 0]
      } else {
        lappend still_open $name
      }
    }
    if {![dict size $found]} {
      return
    }
    set subunit [dict merge $subunit $found]
    set open $still_open
  }
}
spread_units $loads
spread_units $drivers
foreach name $cells {
  if {![dict exists $subunit $name]} {
    dict set subunit $name unassigned
  }
}

# PORT GROUPS
# As the port budgets group them, first match wins
set port_groups {
  scan {scan_* test_mode}
  link {link_up req_* rsp_*}
  credit {cmp_credit*}
  stream {cmp*}
  trace {ev_*}
  control {*}
}

proc port_group {port} {
  global port_groups
  regsub {\[\d+\]$} $port {} base
  foreach {group patterns} $port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        return $group
      }
    }
  }
}

# SLACK THROUGH BUFFERS AND GROWN CELLS
# Worst setup at the slow corner and worst hold at the fast one, over every path through
# the cell. A register counts the paths into it and out of it.
proc worst_path {inst delay corner} {
  if {[get_property $inst is_sequential]} {
    set ends [concat \
      [find_timing_paths -from $inst -path_delay $delay -corner $corner -group_path_count 1] \
      [find_timing_paths -to $inst -path_delay $delay -corner $corner -group_path_count 1]]
  } else {
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set ends [find_timing_paths -through $outputs -path_delay $delay -corner $corner -group_path_count 1]
  }
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Path start by port group, path end by library pin
proc path_start {pin} {
  if {[get_property $pin is_port]} {
    return [list [get_full_name $pin] [port_group [get_full_name $pin]]]
  }
  return [list [get_full_name $pin] register]
}

proc path_end {pin} {
  if {[get_property $pin is_port]} {
    return [list [get_full_name $pin] output]
  }
  return [list [get_full_name $pin] [get_property [get_property $pin liberty_port] name]]
}

# Cell delay along a path
proc cell_delay {path inst} {
  set name [get_full_name $inst]
  set input ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_full_name [get_property $pin instance]] ne $name} {
      continue
    }
    if {$input eq ""} {
      set input [get_property $point arrival]
    } else {
      return [format %.1f [expr {[get_property $point arrival] - $input}]]
    }
  }
  return ""
}

set detail {}
foreach name $cells {
  set cell_kind [dict get $kind $name]
  set growth 0.0
  if {[dict exists $grown $name]} {
    set growth [dict get $grown $name resize]
  }
  if {$cell_kind ni {hold repair port} && $growth <= 0.0} {
    continue
  }
  set inst [dict get $inst_of $name]
  set timed [get_cells [$inst getName]]
  set setup_slack none
  set hold_slack none
  set hold_delay ""
  set hold_start {{} {}}
  set hold_end {{} {}}
  set late [worst_path $timed max slow]
  if {$late ne ""} {
    set setup_slack [format %.1f [get_property $late slack]]
  }
  set early [worst_path $timed min fast]
  if {$early ne ""} {
    set hold_slack [format %.1f [get_property $early slack]]
    if {![get_property $timed is_sequential]} {
      set hold_delay [cell_delay $early $timed]
    }
    set hold_start [path_start [get_property $early startpoint]]
    set hold_end [path_end [get_property $early endpoint]]
  }
  set synthesized_master ""
  if {[dict exists $synthesized $name]} {
    set synthesized_master [dict get $synthesized $name]
  }
  set master [$inst getMaster]
  lappend detail [list $name [dict get $subunit $name] $cell_kind [$master getName] $synthesized_master \
    [format %.4f [master_area $master]] [format %.4f $growth] $setup_slack $hold_slack $hold_delay {*}$hold_start {*}$hold_end]
}

# GROUPS
# Removed is the synthesized cells that repair took out, as negative area, so the rows add
# up to the level's cell and tap area.
set groups [dict create]
foreach name $cells {
  set where [dict get $subunit $name]
  tally groups [list $where [dict get $kind $name]] 1 [dict get $area $name]
  if {[dict exists $grown $name]} {
    dict for {what value} [dict get $grown $name] {
      if {$value != 0.0} {
        tally groups [list $where $what] 1 $value
      }
    }
  }
}
set removed_cells 0
dict for {name master} $synthesized {
  if {[dict exists $area $name] || [string match fake* $master]} {
    continue
  }
  set where [hierarchy_unit $name]
  if {$where eq ""} {
    set where unassigned
  }
  incr removed_cells
  tally groups [list $where removed] 1 [expr {-[master_area [$db findMaster $master]]}]
}

set channel [open $::env(REPORTS_DIR)/area_groups_$mode.csv w]
puts $channel "unit,subunit,kind,cells,area_um2"
foreach key [lsort [dict keys $groups]] {
  lassign $key where what
  lassign [dict get $groups $key] count total
  puts $channel [join [list [lindex [split $where .] 0] $where $what $count [format %.3f $total]] ,]
}
close $channel

set channel [open $::env(REPORTS_DIR)/area_cells_$mode.csv w]
puts $channel [join {instance subunit kind master synthesized_master area_um2 growth_um2 setup_slack_ss_ps
  hold_slack_ff_ps hold_delay_ff_ps hold_start hold_start_group hold_end hold_end_pin} ,]
foreach row $detail {
  puts $channel [join [lmap field $row {expr {[string match {*,*} $field] ? "\"$field\"" : $field}}] ,]
}
close $channel

# SUMMARY
set kinds {logic scan resize restructure removed hold repair port clock tap tie}
set totals [dict create]
dict for {key value} $groups {
  tally totals [lindex $key 1] {*}$value
}
set cell_area 0.0
foreach what $kinds {
  if {$what ni {tap removed} && [dict exists $totals $what]} {
    set cell_area [expr {$cell_area + [lindex [dict get $totals $what] 1]}]
  }
}
set tap_cells 0
set tap_area 0.0
if {[dict exists $totals tap]} {
  lassign [dict get $totals tap] tap_cells tap_area
}
set lines [list \
  "level            $level in $mode mode" \
  "cells            [expr {[llength $cells] - $tap_cells}] without taps and fill" \
  "taps             $tap_cells" \
  "fill             $fill_cells fill and decap" \
  "all_cells        [expr {[llength $cells] + $fill_cells}] with taps and fill" \
  "removed          $removed_cells synthesized cells" \
  "cell_area_um2    [format %.1f $cell_area]" \
  "tap_area_um2     [format %.1f $tap_area]" \
  "macro_area_um2   [format %.1f $macro_area]" \
  "core_area_um2    [format %.1f $core_area]" \
  "utilization_pct  [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]" \
  "area by kind"]
foreach what $kinds {
  if {[dict exists $totals $what]} {
    lappend lines "  [table_line $what [dict get $totals $what]]"
  }
}

# Candidates at the thresholds
# A cell on no timed path counts as a candidate. Repair inverters come and go in pairs.
set candidates [dict create]
set hold_starts [dict create]
set by_endpoint [dict create]
foreach row $detail {
  lassign $row name where what master synthesized_master final_area growth setup_slack hold_slack \
    hold_delay start start_group end end_pin
  set setup_free [expr {$setup_slack eq "none" || $setup_slack > $setup_threshold}]
  set hold_free [expr {$hold_slack eq "none" || $hold_slack > $hold_threshold}]
  set label "upsized cells"
  if {$what in {hold repair port}} {
    set label "$what buffers"
    if {[regexp {^(INV|CKINV)} $master]} {
      set label "$what inverters"
    }
  }
  if {$setup_free && $hold_free} {
    tally candidates $label 1 [expr {$label eq "upsized cells" ? $growth : $final_area}]
  }
  if {$what eq "hold" || ($label ne "upsized cells" && $setup_free)} {
    dict lappend by_endpoint $end [list $hold_delay $hold_slack $label $final_area]
  }

  if {$what eq "hold"} {
    if {$start_group eq ""} {
      set label "on no hold path"
    } elseif {$start_group eq "register"} {
      set label "from a register"
    } else {
      set label "from $start_group inputs"
    }
    if {$end_pin eq "SI"} {
      append label " to SI"
    }
    tally hold_starts $label 1 $final_area
  }
}
lappend lines "candidates at setup slack over $setup_threshold ps and hold slack over $hold_threshold ps"
foreach label [lsort [dict keys $candidates]] {
  lappend lines "  [table_line $label [dict get $candidates $label]]"
}

# Buffers that could go while their worst hold path keeps the repair's hold margin. Buffers
# that end on one path share its slack, so the fastest go first. Taking out a hold buffer
# only gives setup slack, so only the other buffers need setup slack to go.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set removable [dict create]
dict for {end buffers} $by_endpoint {
  if {$end eq ""} {
    foreach buffer $buffers {
      tally removable [lindex $buffer 2] 1 [lindex $buffer 3]
    }
    continue
  }
  set budget [expr {[tcl::mathfunc::min {*}[lmap buffer $buffers {lindex $buffer 1}]] - $hold_margin}]
  set timed_buffers [lsearch -all -inline -not -index 0 $buffers {}]
  foreach buffer [lsort -real -index 0 $timed_buffers] {
    lassign $buffer delay slack label buffer_area
    if {$delay > $budget} {
      break
    }
    set budget [expr {$budget - $delay}]
    tally removable $label 1 $buffer_area
  }
}
lappend lines "buffers whose removal keeps $hold_margin ps of hold slack, the others setup slack over $setup_threshold ps"
foreach label [lsort [dict keys $removable]] {
  lappend lines "  [table_line $label [dict get $removable $label]]"
}

# Hold buffers by their worst hold path
lappend lines "hold buffers by their worst hold path"
foreach label [lsort [dict keys $hold_starts]] {
  lappend lines "  [table_line $label [dict get $hold_starts $label]]"
}

set channel [open $::env(REPORTS_DIR)/area_summary_$mode.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
