# SCAN CHAIN STITCHING
# Runs on a first global placement. Each clock domain gets a share of the level's
# scan_in ports in proportion to its flops, and its flops are cut into equal stripes
# by x, one a chain, each walked south to north in bands of alternating direction.
set block [ord::get_db_block]
set scan_limit 1000
set band_height 3.0

proc scan_port_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

proc scan_port_net {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  return $net
}

# The clock port behind a register, through clock gates, buffers and inverters.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set clock_inputs [lmap iterm $inputs { expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]} }]
    if {[llength $clock_inputs] == 1} {
      set net [[lindex $clock_inputs 0] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc scan_output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

# PORTS
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_inputs {}
set scan_outputs {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$port getName]]} {
    dict set scan_inputs [scan_port_index [$port getName]] $port
  }
  if {[regexp {^scan_out\[\d+\]$} [$port getName]]} {
    dict set scan_outputs [scan_port_index [$port getName]] $port
  }
}
set chain_count [dict size $scan_inputs]
if {$chain_count == 0 || $chain_count != [dict size $scan_outputs]} {
  utl::error FLW 111 "Found $chain_count scan_in and [dict size $scan_outputs] scan_out ports."
}

# At the top, the first SCAN_OWN_CHAINS ports serve its own flops, and the others the
# partitions' chains, which the RTL joins already.
if {[info exists ::env(SCAN_OWN_CHAINS)]} {
  set chain_count $::env(SCAN_OWN_CHAINS)
}

# FLOPS BY CLOCK DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
  if {$clock eq ""} {
    utl::error FLW 112 "No clock port found behind [$inst getName]."
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $x $y $inst]
}
set flop_count 0
dict for {clock flops} $domains {
  incr flop_count [llength $flops]
}

# CHAINS PER DOMAIN
set shares {}
set given 0
dict for {clock flops} $domains {
  set share [expr {max(1, int(floor(double($chain_count) * [llength $flops] / $flop_count)))}]
  dict set shares $clock $share
  incr given $share
}
while {$given < $chain_count} {
  set fullest ""
  set fullest_load 0
  dict for {clock flops} $domains {
    set load [expr {double([llength $flops]) / [dict get $shares $clock]}]
    if {$load > $fullest_load} {
      set fullest $clock
      set fullest_load $load
    }
  }
  dict incr shares $fullest
  incr given
}
if {$given > $chain_count} {
  utl::error FLW 113 "[dict size $domains] clock domains need more than $chain_count chains."
}

# ORDER AND STITCH
set chain 0
set report {}
dict for {clock flops} $domains {
  set share [dict get $shares $clock]
  set per_chain [expr {int(ceil(double([llength $flops]) / $share))}]
  if {$per_chain > $scan_limit} {
    utl::error FLW 114 "$clock needs $per_chain flops a chain, over $scan_limit."
  }
  set flops [lsort -integer -index 0 $flops]
  for {set part 0} {$part < $share} {incr part} {
    set stripe [lrange $flops [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
    set ordered {}
    foreach flop $stripe {
      lassign $flop x y inst
      set band [expr {int($y / ($band_height * 1000))}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend ordered [list $band $key $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
    set insts [lmap flop $ordered { lindex $flop 2 }]

    # A chain must not end on a synchronizer's first stage or on a flop whose output is a port.
    set last [expr {[llength $insts] - 1}]
    while {$last > 0} {
      set candidate [lindex $insts $last]
      set net [[$candidate findITerm QN] getNet]
      if {![string match *stage1_q* [$candidate getName]] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} {
        break
      }
      incr last -1
    }
    set insts [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]

    set previous [scan_port_net $block [dict get $scan_inputs $chain]]
    foreach inst $insts {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [scan_output_net $block $inst]
    }

    set scan_output [dict get $scan_outputs $chain]
    set old_net [$scan_output getNet]
    if {$old_net ne "NULL"} {
      $scan_output disconnect
      if {[llength [$old_net getBTerms]] == 0} {
        set loads 0
        set drivers {}
        foreach iterm [$old_net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          } else {
            lappend drivers [$iterm getInst]
          }
        }
        if {$loads == 0} {
          foreach driver $drivers {
            if {[string match TIE* [[$driver getMaster] getName]]} {
              odb::dbInst_destroy $driver
            }
          }
          odb::dbNet_destroy $old_net
        }
      }
    }
    if {[info exists ::env(SCAN_OUTPUT_GATE)]} {
      # The top's scan outputs are gated with scan_en, so they stay at 0 outside shift.
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUTPUT_GATE)] scan_out_gate_$chain]
      set gated [odb::dbNet_create $block scan_out_gated_$chain]
      [$gate findITerm A] connect $scan_enable
      [$gate findITerm B] connect $previous
      [$gate findITerm Y] connect $gated
      $scan_output connect $gated
    } else {
      $scan_output connect $previous
    }
    lappend report [format "chain %2d  %-10s %4d flops" $chain $clock [llength $insts]]
    incr chain
  }
}

utl::info FLW 115 "Stitched $flop_count flops into $chain_count chains."
foreach line $report {
  puts $line
}
