set inputs $::env(FLAT_INPUTS)
set top $::env(FLAT_TOP)
set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir
set figures [open $report_dir/figures.txt w]
set paths [open $report_dir/paths.rpt w]

proc figure {args} {
  global figures
  puts $figures [join $args " "]
  flush $figures
}

proc ps {value} {
  return [format %.2f $value]
}

set mesh_budget sdc
if {[info exists ::env(MESH_BUDGET)]} {
  set mesh_budget $::env(MESH_BUDGET)
}
figure session mode $::env(SIGNOFF_MODE) corner $::env(FLAT_CORNER) mesh_budget $mesh_budget

# LIBRARIES
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# NETLISTS
# Without LEF the design links from Liberty alone, which is all that timing needs.
read_verilog $inputs/$top.v
foreach module $::env(FLAT_PARTITIONS) {
  read_verilog $inputs/$module.v
}
link_design -hier $top

set partitions [get_cells * -filter "is_hierarchical==1"]
if {![llength $partitions]} {
  error "$top holds no partition instance"
}

# PARASITICS
# Each file's share is the number of drivers that it completes. A driver that stays
# unannotated, wholly or in part, is an error only where its net reaches a load or a port.
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set pins {}
  set counted 0
  set sections 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
      incr counted $count
      incr sections
    } elseif {$line ne ""} {
      lappend pins $line
    }
  }
  if {$sections != 2 || [llength $pins] != $counted} {
    error "report_parasitic_annotation counts $counted drivers in $sections sections and lists [llength $pins]"
  }
  return $pins
}

# Each level is timed on sign-off's own extraction at this corner, as its sign-off report
# times it. The router's extraction of the same layout gives the nets 8 to 10% more
# capacitance, which costs a path of long buffered wires tens of picoseconds.
set corner $::env(FLAT_CORNER)
set levels [list top]
set spef_files [dict create top $inputs/${top}_$corner.spef]
foreach instance $partitions {
  set name [get_full_name $instance]
  lappend levels $name
  dict set spef_files $name $inputs/[get_property $instance ref_name]_$corner.spef
}

proc level_of {name} {
  global levels
  set head [lindex [split $name /] 0]
  if {[string first / $name] > 0 && $head in $levels} {
    return $head
  }
  return top
}

set before [llength [unannotated_drivers]]
foreach level $levels {
  set file [dict get $spef_files $level]
  if {$level eq "top"} {
    read_spef $file
  } else {
    read_spef -path $level $file
  }
  set after [llength [unannotated_drivers]]
  figure spef $level annotated [expr {$before - $after}] file [file tail $file]
  set before $after
}

set open_drivers [dict create]
set loaded_drivers [dict create]
foreach level $levels {
  dict set open_drivers $level 0
  dict set loaded_drivers $level 0
}
foreach name [unannotated_drivers] {
  set level [level_of $name]
  dict incr open_drivers $level
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    # Sign-off's extraction leaves out the nets of unused input ports, whose drivers are ports.
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    dict incr loaded_drivers $level
    puts $paths "unannotated driver not found by name: $name"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
  if {$others > 0} {
    dict incr loaded_drivers $level
    puts $paths "unannotated driver with loads: $name"
  }
}
foreach level $levels {
  figure annotation $level unannotated [dict get $open_drivers $level] with_loads [dict get $loaded_drivers $level]
}

# PORT REFERENCE
# Sign-off times the top with its partitions as blocks, so the top's port budgets count
# from the mean clock arrival at the top's own registers. The register of the top nearest
# that mean is named to the constraints here, since the mean over the whole hierarchy
# would move every port budget by the partitions' later trees.
proc own_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set name [get_full_name $pin]
    if {[level_of $name] ne "top"} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no clock arrival at $name"
    }
    lappend arrivals [list $name [expr {($early + $late) / 2.0}]]
  }
  if {![llength $arrivals]} {
    error "the top has no register of $clock"
  }
  return $arrivals
}

proc mean_of {arrivals} {
  return [expr {[tcl::mathop::+ {*}[lmap row $arrivals {lindex $row 1}]] / [llength $arrivals]}]
}

set core_clock $::env(FLAT_CLOCK)
create_clock -name $core_clock -period 1000 [get_ports $core_clock]
set_propagated_clock [all_clocks]
set own_arrivals [own_arrivals $core_clock]
set own_mean [mean_of $own_arrivals]
set nearest [lindex [lsort -real -index 1 [lmap row $own_arrivals {
  list [lindex $row 0] [expr {abs([lindex $row 1] - $own_mean)}]
}]] 0]
set ::env(CORE_REFERENCE_PIN) [lindex $nearest 0]

# CONSTRAINTS
# The constraints take the port budgets from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The memories have typical views only. Their partitions' own constraints derate them by
# 10%, which the top's own constraints leave out, so the derate is repeated here.
set memory_cells {}
foreach memory [get_cells -hierarchical -filter "is_memory==1"] {
  lappend memory_cells [get_full_name [get_property $memory liberty_cell]]
}
set memory_cells [lsort -unique $memory_cells]
if {[llength $memory_cells]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells $memory_cells]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells $memory_cells]
}
set_propagated_clock [all_clocks]

set own_mean [mean_of [own_arrivals $core_clock]]
figure reference $core_clock pin $::env(CORE_REFERENCE_PIN) mean [ps $own_mean] memories [llength $memory_cells]

# Spare flops have their clocks tied and are counted apart.
set clocked 0
foreach clock [all_clocks] {
  incr clocked [llength [all_registers -clock $clock]]
}
set spare 0
foreach register [all_registers] {
  if {[string match spare_*_flop [get_property $register name]]} {
    incr spare
  }
}
figure registers all [llength [all_registers]] clocked $clocked spare $spare

# SLACK
foreach {side check} {max setup min hold} {
  figure $check wns [ps [worst_slack -$side]] tns [ps [total_negative_slack -$side]] violators [sta::endpoint_violation_count $side]
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 2]
  puts $paths $text
}

# PARTITION CROSSINGS
# Paths through any pin of a partition, worst first, one for each endpoint.
set boundary [get_pins -of_objects $partitions]
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $check path crosses a partition boundary"
  }
  foreach end [lrange $ends 0 9] {
    figure crossing $check slack [ps [get_property $end slack]] from [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]
  }
  with_output_to_variable text [list report_checks -through $boundary -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 2]
  puts $paths $text
}

# MESH PORTS
set mesh_ports [dict create input [get_ports -filter "direction==input" mesh*] output [get_ports -filter "direction==output" mesh*]]
foreach direction {input output} {
  set ports [dict get $mesh_ports $direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "no $check path at the mesh ${direction}s"
    }
    set end [lindex $ends 0]
    figure mesh $direction $check slack [ps [get_property $end slack]] ports [llength $ports] from [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]
  }
  with_output_to_variable text [list report_checks $option $ports -path_delay max -format full_clock_expanded -digits 2]
  puts $paths $text
}

# CLOCK ARRIVAL
# Every register and memory clock pin of the core clock, clock gates left out. A pin's
# arrival is the middle of its early and late arrival, as the port budgets take it, and
# the skew is the spread of these. The bound is the latest late arrival less the earliest
# early one, derates included and no common path credited.
if {$::env(FLAT_SKEW)} {
  set sinks {}
  set rising [dict create]
  foreach pin [all_registers -rise_clock $core_clock -clock_pins] {
    dict set rising [get_full_name $pin] 1
    if {![get_property [get_property $pin instance] is_clock_gate]} {
      lappend sinks $pin
    }
  }
  set falling 0
  foreach pin [all_registers -clock $core_clock -clock_pins] {
    if {![dict exists $rising [get_full_name $pin]]} {
      incr falling
      puts $paths "not measured, clocked on the falling edge: [get_full_name $pin]"
    }
  }
  foreach memory [get_cells -hierarchical -filter "is_memory==1"] {
    foreach pin [get_pins -of_objects $memory] {
      if {[get_property $pin is_clock] && $core_clock in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend sinks $pin
      }
    }
  }

  set head "($core_clock ^) "
  set missing 0
  set arrivals [dict create]
  foreach pin $sinks {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || ![regexp {^[rf] ([-0-9.]+):([-0-9.]+)} [string range $text [expr {$at + [string length $head]}] end] -> early late]} {
      incr missing
      puts $paths "no arrival of $core_clock at $name"
      continue
    }
    dict lappend arrivals [level_of $name] [list $pin $early $late]
    dict lappend arrivals all [list $pin $early $late]
  }
  figure sinks $core_clock pins [expr {[llength $sinks] + $falling}] missing [expr {$missing + $falling}]

  foreach level [concat all $levels] {
    if {![dict exists $arrivals $level]} {
      error "no clock arrival in $level"
    }
    set rows [lmap row [dict get $arrivals $level] {
      lassign $row pin early late
      list [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}] $pin
    }]
    set by_middle [lsort -real -index 3 $rows]
    set earliest [lindex $by_middle 0]
    set latest [lindex $by_middle end]
    set early [lindex [lsort -real -index 1 $rows] 0]
    set late [lindex [lsort -real -index 2 $rows] end]
    set mean [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 3}]] / [llength $rows]}]
    figure skew $level pins [llength $rows] \
      earliest [ps [lindex $earliest 3]] at [lindex $earliest 0] \
      latest [ps [lindex $latest 3]] at [lindex $latest 0] \
      mean [ps $mean] spread [ps [expr {[lindex $latest 3] - [lindex $earliest 3]}]] \
      early [ps [lindex $early 1]] at [lindex $early 0] \
      late [ps [lindex $late 2]] at [lindex $late 0] \
      bound [ps [expr {[lindex $late 2] - [lindex $early 1]}]]
    if {$level eq "all"} {
      set bound_pins [list [lindex $late 4] [lindex $early 4]]
    }
  }

  # SKEW WITH COMMON PATH CREDIT
  # Each pair of pins is read as timing analysis reads a path between them: the late
  # arrival at the launch less the early arrival at the capture, less the late and early
  # difference at the last clock pin that both paths share. The clock tree is walked up
  # from every pin through the cells' clock inputs, and each cell's output is a node.
  set driver_of [dict create]
  proc clock_driver {pin} {
    upvar driver_of driver_of
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "no net at clock pin [get_full_name $pin]"
    }
    set key [get_full_name $net]
    if {![dict exists $driver_of $key]} {
      set drivers [sta::net_driver_pins $net]
      if {[llength $drivers] != 1} {
        error "clock net $key has [llength $drivers] drivers"
      }
      dict set driver_of $key [lindex $drivers 0]
    }
    return [dict get $driver_of $key]
  }

  proc clock_input {driver clock} {
    if {[get_property $driver is_port]} {
      return ""
    }
    set instance [get_property $driver instance]
    set master [get_property $instance ref_name]
    if {[string match INV* $master]} {
      error "inverting cell $master in the clock tree at [get_full_name $instance]"
    }
    set inputs {}
    foreach pin [get_pins -of_objects $instance -filter "direction==input"] {
      if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      error "[get_full_name $instance] ($master) has [llength $inputs] inputs of $clock"
    }
    return [lindex $inputs 0]
  }

  # The tree: each node's children, and each child's late and early extremes with their pins.
  set children [dict create]
  set parent [dict create]
  set node_pin [dict create]
  foreach row [dict get $arrivals all] {
    lassign $row pin early late
    set driver [clock_driver $pin]
    set node [get_full_name $driver]
    dict set node_pin $node $driver
    dict lappend children $node [list [get_full_name $pin] $late [get_full_name $pin] $early [get_full_name $pin]]
    while {![dict exists $parent $node]} {
      set input [clock_input [dict get $node_pin $node] $core_clock]
      if {$input eq ""} {
        dict set parent $node ""
        break
      }
      set above [clock_driver $input]
      set above_name [get_full_name $above]
      dict set parent $node $above_name
      dict set node_pin $above_name $above
      dict lappend children $above_name [list node $node]
      set node $above_name
    }
  }
  set roots {}
  dict for {node above} $parent {
    if {$above eq ""} {
      lappend roots $node
    }
  }
  if {[llength $roots] != 1} {
    error "the core clock tree has [llength $roots] roots: $roots"
  }

  # Nodes deepest first, so that each child's extremes are known before its parent's.
  set depth [dict create]
  foreach node [dict keys $parent] {
    set level 0
    for {set above [dict get $parent $node]} {$above ne ""} {set above [dict get $parent $above]} {
      incr level
    }
    dict set depth $node $level
  }
  set order [lsort -integer -decreasing -index 1 [lmap node [dict keys $depth] {list $node [dict get $depth $node]}]]

  set extremes [dict create]
  set worst {}
  foreach entry $order {
    set node [lindex $entry 0]
    set rows {}
    foreach child [dict get $children $node] {
      if {[lindex $child 0] eq "node"} {
        lappend rows [dict get $extremes [lindex $child 1]]
      } else {
        lappend rows [lrange $child 1 end]
      }
    }
    set index 0
    set by_late [lsort -real -decreasing -index 0 [lmap row $rows {linsert $row end [incr index]}]]
    set by_early [lsort -real -increasing -index 2 $by_late]
    dict set extremes $node [list {*}[lrange [lindex $by_late 0] 0 1] {*}[lrange [lindex $by_early 0] 2 3]]
    if {[llength $rows] < 2} {
      continue
    }
    # The best pair from two different children: the latest late and the earliest early,
    # or the runner-up on either side where both come from one child.
    set pairs {}
    foreach launch [lrange $by_late 0 1] {
      foreach capture [lrange $by_early 0 1] {
        if {[lindex $launch 4] != [lindex $capture 4]} {
          lappend pairs [list [expr {[lindex $launch 0] - [lindex $capture 2]}] [lindex $launch 1] [lindex $capture 3]]
        }
      }
    }
    set pair [lindex [lsort -real -decreasing -index 0 $pairs] 0]
    set common [dict get $node_pin $node]
    set credit [expr {[get_property $common arrival_max_rise] - [get_property $common arrival_min_rise]}]
    set value [expr {[lindex $pair 0] - $credit}]
    if {$worst eq "" || $value > [lindex $worst 0]} {
      set worst [list $value [lindex $pair 1] [lindex $pair 2] $node $credit]
    }
  }
  lassign $worst value launch capture common credit
  figure crpr_skew all nodes [dict size $parent] worst [ps $value] launch $launch capture $capture \
    common $common credit [ps $credit]

  # The clock paths of the bound's two pins, late and early, show their common part.
  lassign $bound_pins late_pin early_pin
  with_output_to_variable text [list report_checks -from $late_pin -path_delay max -format full_clock_expanded -digits 2]
  puts $paths $text
  with_output_to_variable text [list report_checks -to [get_property $early_pin instance] -path_delay max -format full_clock_expanded -digits 2]
  puts $paths $text
}

figure end
close $figures
close $paths
