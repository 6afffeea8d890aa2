# SESSION
set alone [info exists ::env(PORT_PARTITION)]
if {$alone} {
  # One partition with its own constraints, as sign-off times it. Run this in OpenSTA's own
  # timer, as sign-off does: the router's timer counts an output's budget from the other edge
  # of the reference register's clock, so it reads every output tighter by that register's
  # spread of early and late arrival.
  set inputs $::env(FLAT_INPUTS)
  set report_dir $::env(FLAT_REPORT_DIR)
  set core_clock $::env(FLAT_CLOCK)
  set module $::env(PORT_PARTITION)
  file mkdir $report_dir

  proc ps {value} {
    return [format %.2f $value]
  }

  proc level_of {name} {
    global module
    return $module
  }

  foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
  }
  read_verilog $inputs/$module.v
  link_design $module
  read_spef $inputs/${module}_$::env(FLAT_CORNER).spef

  # Unannotated drivers without loads
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net eq "NULL"} {
      set net ""
    }
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      # Sign-off's extraction leaves out the nets of unused input ports, whose drivers are
      # ports. The timer takes no port for get_nets -of_objects, so the port's net is found
      # by its name.
      set pin [get_ports $name]
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        error "$module: no net of port $name"
      }
    }
    if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1)} {
      error "$module: driver $name has loads and no parasitics"
    }
  }

  set ::clock_tree_built 1
  read_sdc $::env(PORT_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $report_dir/constraints.sdc
  set levels [list $module]
  set boundary_pins [get_ports * -filter "direction!=inout"]
} else {
  # The hierarchy as flat timing builds it
  source [file join [file dirname [info script]] flat_timing.tcl]
  set levels [lmap instance $partitions {get_full_name $instance}]
  set boundary_pins [get_pins -of_objects $partitions]
}

set ports [open $report_dir/ports.txt w]

proc line {args} {
  global ports
  puts $ports [join $args " "]
}

line session mode $::env(SIGNOFF_MODE) corner $::env(FLAT_CORNER) alone $alone

# PARTITION MEANS
# A partition's budgets count from the mean clock arrival at its own rising-edge registers,
# the middle of each one's early and late arrival. Memories and clock gates are no sinks.
set arrivals [dict create]
foreach pin [all_registers -rise_clock $core_clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
    continue
  }
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at $name"
  }
  dict lappend arrivals [level_of $name] [list $name [expr {($early + $late) / 2.0}]]
}

foreach level $levels {
  if {![dict exists $arrivals $level]} {
    error "$level has no register of $core_clock"
  }
  set rows [dict get $arrivals $level]
  set mean [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]] / [llength $rows]}]
  set master [expr {$alone ? $module : [get_property [get_cells $level] ref_name]}]
  line mean $level module $master pins [llength $rows] mean [ps $mean]
}

# BOUNDARY PATHS
# For each boundary pin and each check, the worst path through it. A partition's pin in the
# hierarchy is no point of the path, so the last point inside the partition that the path
# leaves and the first point inside the one that it enters stand for the boundary, and the
# net between them counts as outside. Alone, the port is the first or the last point.
# get_property refuses some path points by their address, so the points' own methods are
# read here. They give seconds.
proc boundary_points {points} {
  global alone
  set rows [lmap point $points {
    list [get_full_name [$point pin]] [ps [sta::time_sta_ui [$point arrival]]]
  }]
  if {$alone} {
    return [list {*}[lindex $rows end] {*}[lindex $rows 0]]
  }
  set leave {- -}
  set enter {- -}
  foreach previous [lrange $rows 0 end-1] row [lrange $rows 1 end] {
    set from [level_of [lindex $previous 0]]
    set to [level_of [lindex $row 0]]
    if {$from eq $to} {
      continue
    }
    if {$from ne "top" && [lindex $leave 0] eq "-"} {
      set leave $previous
    }
    if {$to ne "top"} {
      set enter $row
    }
  }
  return [list {*}$leave {*}$enter]
}

proc object_level {object} {
  set name [get_full_name $object]
  if {[string first / $name] < 0} {
    return port
  }
  return [level_of $name]
}

set counted 0
set untimed 0
foreach pin $boundary_pins {
  set name [get_full_name $pin]
  set level [expr {$alone ? $module : [lindex [split $name /] 0]}]
  set port [lindex [split $name /] end]
  if {$port eq $core_clock} {
    continue
  }
  set direction [get_property $pin direction]
  set option -through
  if {$alone} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
  }
  foreach side {max min} {
    set ends [find_timing_paths $option $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      line untimed $level $port $direction $side
      incr untimed
      continue
    }
    set end [lindex $ends 0]
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    lassign [boundary_points [get_property $end points]] leave_pin leave_at enter_pin enter_at
    line port $level $port $direction $side slack [ps [get_property $end slack]] \
      start [get_full_name $start] from [object_level $start] \
      end [get_full_name $finish] to [object_level $finish] \
      leave $leave_pin $leave_at enter $enter_pin $enter_at
    incr counted
  }
}
line pins paths $counted untimed $untimed
line end
close $ports
