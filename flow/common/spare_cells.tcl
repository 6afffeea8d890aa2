# SPARE CELLS
# Runs on the global placement. Each group of spare cells is placed legally at a point of
# an even grid over the level's logic area and then held FIRM, so that the legaliser, the
# tree and every repair place around it. The cells' inputs are tied low through the group's
# own tie cell and their outputs stay open. The flop's clock is tied as well, so it draws
# no clock power and the tree builder never sees it.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GROUP
# One metal fix here is a register bit with its next-state logic, an inverted or gated
# term, or a buffer on a long net, as the specification's ECO readiness section derives.
set group_cells {
  tie   TIELOx1_ASAP7_75t_L
  flop  SDFHx1_ASAP7_75t_L
  xor   XOR2x1_ASAP7_75t_L
  ao0   AO22x1_ASAP7_75t_L
  ao1   AO22x1_ASAP7_75t_L
  aoi   AOI22x1_ASAP7_75t_L
  oai   OAI22x1_ASAP7_75t_L
  nand  NAND2x1_ASAP7_75t_L
  nor   NOR2x1_ASAP7_75t_L
  buf   BUFx4f_ASAP7_75t_L
  inv0  INVx1_ASAP7_75t_L
  inv1  INVx1_ASAP7_75t_L
  inv2  INVx1_ASAP7_75t_L
}

# ROWS
# Each row keeps a list of the site spans already taken by fixed cells, earlier spares and
# placement blockages. Rows are already cut around the macros and their halos.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  lappend rows [dict create row $row x0 [$box xMin] x1 [$box xMax] y [$box yMin] \
    height [expr {[$box yMax] - [$box yMin]}] site $site_width orient [$row getOrient] taken {}]
}
set rows [lsort -command {apply {{a b} {expr {[dict get $a y] - [dict get $b y]}}}} $rows]

proc take_span {rows_name index x0 x1} {
  upvar 1 $rows_name rows
  set row [lindex $rows $index]
  dict lappend row taken [list $x0 $x1]
  lset rows $index $row
}

set blockers {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
    lappend blockers [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend blockers [$blockage getBBox]
}
foreach box $blockers {
  set index 0
  foreach row $rows {
    set y [dict get $row y]
    if {[$box yMin] < $y + [dict get $row height] && [$box yMax] > $y} {
      take_span rows $index [$box xMin] [$box xMax]
    }
    incr index
  }
}

# The free span of the given width in a row nearest to x, on the row's site grid, or {}.
proc nearest_span {row x width} {
  set site [dict get $row site]
  set x0 [dict get $row x0]
  set x1 [dict get $row x1]
  set start [expr {$x0 + (($x - $width / 2 - $x0) / $site) * $site}]
  set limit [expr {($x1 - $x0) / $site}]
  for {set step 0} {$step <= $limit} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate < $x0 || $candidate + $width > $x1} {
        continue
      }
      set free 1
      foreach span [dict get $row taken] {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        return $candidate
      }
    }
    if {$start + $step * $site > $x1 && $start - $step * $site < $x0} {
      break
    }
  }
  return {}
}

# GRID POINTS
# SPARE_GRID gives the groups across and up the core. With SPARE_OUTSIDE_BLOCKS, only the
# bands and end columns outside the hardened blocks take spares: SPARE_BAND_GROUPS along
# each band and one group in each column.
set points {}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lappend blocks [$inst getBBox]
  }
}
if {[info exists ::env(SPARE_OUTSIDE_BLOCKS)] && $::env(SPARE_OUTSIDE_BLOCKS)} {
  set west [lindex [lsort -integer [lmap box $blocks {$box xMin}]] 0]
  set east [lindex [lsort -integer [lmap box $blocks {$box xMax}]] end]
  set south [lindex [lsort -integer [lmap box $blocks {$box yMin}]] 0]
  set north [lindex [lsort -integer [lmap box $blocks {$box yMax}]] end]
  set count $::env(SPARE_BAND_GROUPS)
  set pitch [expr {double([$core xMax] - [$core xMin]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {round([$core xMin] + ($i + 0.5) * $pitch)}]
    lappend points [list $x [expr {([$core yMin] + $south) / 2}]]
    lappend points [list $x [expr {($north + [$core yMax]) / 2}]]
  }
  set middle [expr {($south + $north) / 2}]
  lappend points [list [expr {([$core xMin] + $west) / 2}] $middle]
  lappend points [list [expr {($east + [$core xMax]) / 2}] $middle]
} else {
  lassign $::env(SPARE_GRID) across up
  set width [expr {double([$core xMax] - [$core xMin])}]
  set height [expr {double([$core yMax] - [$core yMin])}]
  for {set j 0} {$j < $up} {incr j} {
    for {set i 0} {$i < $across} {incr i} {
      lappend points [list [expr {round([$core xMin] + ($i + 0.5) * $width / $across)}] \
        [expr {round([$core yMin] + ($j + 0.5) * $height / $up)}]]
    }
  }
}

# PLACEMENT
# Each cell of a group, the tie cell first, goes to the free span nearest the group's point,
# over the rows within 6 um of it.
set reach [expr {round(6 * $micron)}]
proc nearest_spot {rows x y width reach} {
  set best {}
  set index 0
  foreach row $rows {
    set dy [expr {abs([dict get $row y] - $y)}]
    if {$dy <= $reach} {
      set column [nearest_span $row $x $width]
      if {$column ne ""} {
        set distance [expr {$dy + abs($column + $width / 2 - $x)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $index $column $distance]
        }
      }
    }
    incr index
  }
  return $best
}

set group_index 0
set placed_cells 0
foreach point $points {
  lassign $point x y
  set prefix [format "spare_%02d" $group_index]
  set tie_net [odb::dbNet_create $block "${prefix}_tie_lo"]
  set members {}
  foreach {kind master_name} $group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 160 "No master $master_name for the spare cells."
    }
    set width [$master getWidth]
    set spot [nearest_spot $rows $x $y $width $reach]
    if {$spot eq ""} {
      utl::error FLW 161 "No free place for $prefix $kind within [expr {$reach / $micron}] um of its point."
    }
    lassign $spot index column
    set row [lindex $rows $index]
    take_span rows $index $column [expr {$column + $width}]
    set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
    $inst setOrient [dict get $row orient]
    $inst setLocation $column [dict get $row y]
    $inst setPlacementStatus FIRM
    lappend members $inst
    incr placed_cells
  }

  # Ties
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      } elseif {[[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_L" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie_net
      }
    }
  }
  incr group_index
}
global_connect

# The resizer must not buffer, size or remove the spare gates or their tie nets. The flops
# stay free, because the tree builder stops at a flop marked so.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match *_flop $name]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}
# REACH
# The farthest register from its nearest group, along x and y as wires run, on the global
# placement.
set centres {}
foreach inst [$block getInsts] {
  if {[string match spare_*_tie [$inst getName]]} {
    lappend centres [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]
  }
}
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* $name]} {
    continue
  }
  set x [[$inst getBBox] xCenter]
  set y [[$inst getBBox] yCenter]
  set nearest ""
  foreach {cx cy} $centres {
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name $name
  }
}
utl::info FLW 163 [format "Farthest register from a spare group: %.1f um (%s)." [expr {$farthest / $micron}] $farthest_name]
utl::info FLW 162 "Placed $group_index spare groups of [expr {[llength $group_cells] / 2}] cells, $placed_cells cells in all."
