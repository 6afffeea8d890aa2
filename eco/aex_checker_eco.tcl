source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# BASE DATABASE
read_db $::env(ECO_BASE_DIR)/6_final.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set ::micron [$block getDbUnitsPerMicron]
read_sdc $::env(LEVEL_SDC)
read_spef $::env(ECO_BASE_DIR)/6_final.spef
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc report_slack {label} {
  foreach corner {slow fast} {
    utl::report [format "ECO %-6s %-4s setup %8.1f ps  tns %8.1f ps  hold %8.1f ps  tns %8.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    set ::worst($label,$corner,max) [worst_slack -max -corner $corner]
    set ::worst($label,$corner,min) [worst_slack -min -corner $corner]
  }
}
report_slack base

set ::connections [open $::env(REPORTS_DIR)/5_eco_connections.txt w]
proc connect {iterm net} {
  set inst [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  $iterm disconnect
  $iterm connect $net
  puts $::connections "$inst/$pin $old_name -> [$net getName]"
  utl::info FLW 170 "$inst/$pin from $old_name to [$net getName]."
}

# REGISTERS
# The names are the RTL's, as synthesis keeps them.
proc find_register {block name} {
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {$plain eq $name || [string first "${name}\$" $plain] == 0} {
      return $inst
    }
  }
  utl::error FLW 171 "No register $name."
}

set counters {}
for {set bit 0} {$bit < 2} {incr bit} {
  lappend counters [find_register $block "u_regs.trace_lost_count\[$bit\]"]
}
set losses [list [find_register $block "u_trace.lost\[0\]"] [find_register $block "u_trace.lost\[1\]"]]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The gate that computes a net, through any buffers that repair put after it.
proc logic_driver_of {net} {
  set driver [driver_of $net]
  while {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set driver [driver_of [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]]
  }
  return $driver
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}

# HOLD TERM
# Bits 0 and 1 load their sums ANDed with the term that is 1 outside reset and outside a
# clearing write, the one net that feeds both bits' next-state gates, behind any buffers.
# The equivalence proof against the patched RTL confirms the term that this finds.
set common {}
foreach flop [lrange $counters 0 1] {
  set driver [logic_driver_of [[$flop findITerm D] getNet]]
  if {$driver eq "" || ![regexp {^(AND|OA)} [[$driver getMaster] getName]]} {
    utl::error FLW 172 "[$flop getName] has no AND gate ahead of its D pin."
  }
  set nets [input_nets $driver]
  if {$common eq ""} {
    set common $nets
  } else {
    set common [lmap net $common { expr {$net in $nets ? $net : [continue]} }]
  }
}
if {[llength $common] != 1} {
  utl::error FLW 173 "The counter's low next-state gates share [llength $common] nets, not one."
}
set hold_net [$block findNet [lindex $common 0]]

# RESET
# The level's reset and its buffer tree, inverters excluded.
set reset_nets [list [[$block findBTerm core_rst_n] getNet]]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  foreach iterm [[lindex $reset_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend reset_nets [$output getNet]
        }
      }
    }
  }
}

# SPARES
# The unused spare of a master nearest a point, one whose inputs are still tied.
set centre_x 0
set centre_y 0
foreach flop [lrange $counters 0 1] {
  incr centre_x [expr {[[$flop getBBox] xCenter] / 2}]
  incr centre_y [expr {[[$flop getBBox] yCenter] / 2}]
}

set ::used {}
set ::touched {}
proc take_spare {block master x y} {
  set best ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [[$inst getMaster] getName] ne $master || $name in $::used} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_tie_lo [[$iterm getNet] getName]])} {
        set tied 0
      }
    }
    if {!$tied} {
      continue
    }
    set distance [expr {abs([[$inst getBBox] xCenter] - $x) + abs([[$inst getBBox] yCenter] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 174 "No unused spare $master."
  }
  set spare [lindex $best 0]
  lappend ::used [$spare getName]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getNet] setDoNotTouch 0
      lappend ::touched [$iterm getNet]
    }
  }
  utl::info FLW 175 [format "Spare [[lindex $best 0] getName] at %.1f um from the counter." [expr {double([lindex $best 1]) / $::micron}]]
  return [lindex $best 0]
}

proc nearest_net {nets inst} {
  set x [[$inst getBBox] xCenter]
  set y [[$inst getBBox] yCenter]
  set best ""
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set box [[lindex [$net getBTerms] 0] getBBox]
    } else {
      set box [$driver getBBox]
    }
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return [lindex $best 0]
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  lappend ::touched $net
  return $net
}

global_route -start_incremental

# CLEAR TERM
# Outside reset a clearing write is the reset without the hold term: reset NOR hold.
set reset_inverter [take_spare $block INVx1_ASAP7_75t_L $centre_x $centre_y]
set clear_gate [take_spare $block NOR2x1_ASAP7_75t_L $centre_x $centre_y]
set reset_net [nearest_net $reset_nets $reset_inverter]
set reset_low [new_net $block eco_trace_lost_reset_low]
set clear_net [new_net $block eco_trace_lost_clear]
lappend ::touched $reset_net $hold_net
connect [$reset_inverter findITerm A] $reset_net
connect [$reset_inverter findITerm Y] $reset_low
connect [$clear_gate findITerm A] $reset_low
connect [$clear_gate findITerm B] $hold_net
connect [$clear_gate findITerm Y] $clear_net

# LOAD ON CLEAR
# Bits 0 and 1 take the loss count of the clearing cycle. The loss registers give their
# complement, so each bit gets an inverter, and an AND-OR with both A pins on the old
# next state: D = next OR (clear AND loss). Bits 2 and up load 0 either way.
foreach bit {0 1} {
  set counter [lindex $counters $bit]
  set loss [lindex $losses $bit]
  set loss_inverter [take_spare $block INVx1_ASAP7_75t_L $centre_x $centre_y]
  set select [take_spare $block AO22x1_ASAP7_75t_L $centre_x $centre_y]
  set next_net [[$counter findITerm D] getNet]
  set loss_low [[$loss findITerm QN] getNet]
  set loss_net [new_net $block eco_trace_lost_loss$bit]
  set load_net [new_net $block eco_trace_lost_next$bit]
  lappend ::touched $next_net $loss_low
  connect [$loss_inverter findITerm A] $loss_low
  connect [$loss_inverter findITerm Y] $loss_net
  connect [$select findITerm A1] $next_net
  connect [$select findITerm A2] $next_net
  connect [$select findITerm B1] $clear_net
  connect [$select findITerm B2] $loss_net
  connect [$select findITerm Y] $load_net
  connect [$counter findITerm D] $load_net
}
close $::connections

# The spares in use are ordinary cells from now on, and the others stay held.
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# REROUTE
# Only the changed nets lose their wires. No cell is added, moved or removed, and the
# fill stays where the base put it.
foreach net $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -droute_end_iter 64 -verbose 1

set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log]
utl::info FLW 176 "Routed with $violations violations and $antennas antenna violations."
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 177 "The ECO's route is not clean."
}

# ROUTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_eco.spef
read_spef $::env(OBJECTS_DIR)/5_eco.spef
report_slack routed

# The fix's own paths must meet setup and hold, and no other path may end worse than the
# base's where the base misses.
set fix_nets [get_nets eco_trace_lost_*]
foreach corner {slow fast} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -through $fix_nets -path_delay $side -corner $corner] 0]
    set slack [get_property $path slack]
    utl::info FLW 179 [format "Fix paths at %s, %s: %.1f ps." $corner $side $slack]
    if {$slack < 0} {
      utl::error FLW 178 "The metal fix misses $side timing at the $corner corner."
    }
    if {$::worst(routed,$corner,$side) < min(0.0, $::worst(base,$corner,$side)) - 0.05} {
      utl::error FLW 180 "The metal fix leaves $side timing at the $corner corner worse than the base's."
    }
  }
}
report_checks -corner slow -path_delay max -through [get_nets eco_trace_lost_*] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/5_eco_paths.txt
report_checks -corner fast -path_delay min -through [get_nets eco_trace_lost_*] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/5_eco_paths.txt

# ECO DATABASE
# Written as the routed stage of the ECO's own work folder, which the flow's final steps
# then take to the final database, DEF, netlist, SPEF and GDS.
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
