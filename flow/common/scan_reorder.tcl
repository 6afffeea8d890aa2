# SCAN ORDER BY CLOCK LEAF
# Runs once the tree stands, before timing repair. A shift hop between flops on different
# leaf buffers sees their skew as a hold requirement, and hold repair put a buffer on most
# such hops. Each chain keeps its flops, its first and its last flop, and takes them leaf by
# leaf, each leaf's flops in their order along the chain. The leaves are taken nearest first.
# In the order in which the stitched chain first reached them, the checker's chains laid half
# as much shift wire again, and global route overflowed beside the lock rings.
set block [ord::get_db_block]

# The next flop of a chain, through any buffers and inverters that repair put on its path.
proc scan_next {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# A buffer or inverter left with no load goes, and so does the one that fed only it.
proc remove_unloaded {block} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]
          || [string match spare_* [$inst getName]]} {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "NULL" || $output eq "" || [llength [$output getBTerms]] > 0 || [$output isSpecial]} {
        continue
      }
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

set chains 0
set hops_before 0
set hops_after 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[\d+\]$} [$port getName]] || [$port getNet] eq "NULL"} {
    continue
  }

  # The chain as stitched, from its port along the SI pins. At the top, a partition's
  # chain leaves the port into a block and has no flop here.
  set flops {}
  set inst [scan_next [$port getNet]]
  while {$inst ne ""} {
    lappend flops $inst
    set inst [scan_next [[$inst findITerm QN] getNet]]
  }
  if {[llength $flops] < 3} {
    continue
  }
  set last [lindex $flops end]
  set tail_net [[$last findITerm QN] getNet]

  # Leaves nearest first
  # From the end of the last leaf taken, the walk goes on to the nearer end of the nearest
  # leaf left, and takes that leaf's flops from that end.
  set leaves {}
  foreach inst [lrange $flops 1 end-1] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered [list [lindex $flops 0]]
  set first_leaf [[[lindex $flops 0] findITerm CLK] getNet]
  if {[dict exists $leaves [$first_leaf getName]]} {
    lappend ordered {*}[dict get $leaves [$first_leaf getName]]
    dict unset leaves [$first_leaf getName]
  }
  while {[dict size $leaves] > 0} {
    lassign [[lindex $ordered end] getLocation] x y
    set nearest ""
    dict for {leaf members} $leaves {
      lassign [[lindex $members 0] getLocation] head_x head_y
      lassign [[lindex $members end] getLocation] tail_x tail_y
      set head [expr {abs($head_x - $x) + abs($head_y - $y)}]
      set tail [expr {abs($tail_x - $x) + abs($tail_y - $y)}]
      if {$nearest eq "" || min($head, $tail) < $distance} {
        set nearest $leaf
        set distance [expr {min($head, $tail)}]
        set reverse [expr {$tail < $head}]
      }
    }
    set members [dict get $leaves $nearest]
    lappend ordered {*}[expr {$reverse ? [lreverse $members] : $members}]
    dict unset leaves $nearest
  }
  lappend ordered $last

  set previous_leaf ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr hops_before
    }
    set previous_leaf $leaf
  }

  # Each flop's SI takes the output net of the flop before it. The output nets stay on
  # their flops, so the functional loads on them are untouched. The first flop keeps its
  # place and its SI net, behind the port's buffer.
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  if {$previous ne $tail_net} {
    utl::error FLW 150 "Chain from [$port getName] no longer ends on [$last getName]."
  }

  set previous_leaf ""
  foreach inst $ordered {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr hops_after
    }
    set previous_leaf $leaf
  }
  incr chains
}
set removed [remove_unloaded $block]
utl::info FLW 151 "Ordered $chains chains by clock leaf: $hops_before hops between leaves before, $hops_after after, $removed buffers left unloaded removed."
