# HUB REGIONS
# The floorplan places the ends of the top's partition crossings: the registers of the hub
# (register master, run controller, trace selector) that launch or capture a partition pin,
# and the AHB-Lite bridge. Each crossing then has the same length on every layout of the top.
# Each region is found from the partitions' pins and the die, and the registers that the data
# flow puts there are named in the hub region members. The placer keeps other cells out of a
# region, so each region is sized to its cells' area at a density of one half, and holds
# the logic that feeds its registers; the hub's other logic and registers are left to the
# placer, between the anchors.
#
#   bridge          the north band over the checker, west of the hub: the bridge, the core
#                   reset synchronizer and the core side's request synchronizer.
#   port_a<n>       the north band, centred on agent n's run control and register bus pins:
#                   the agent's run phase, register request and response, status and reset
#                   registers, each a short hop from its pin.
#   hub             the north band, centred on the checker's run control and register bus
#                   pins in the middle of the strip: the address, write data and trace settings
#                   that every partition shares, which then reach agent 0's and agent 3's pins
#                   over about the same distance, and the checker's own port registers.
#   trace_output    the east column's lower half: the trace output registers, within reach of
#                   the east-edge trace pins and of the south edge's east end, where the ECO
#                   moves the trace bus.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set density 0.5

source [file join [file dirname [info script]] hub_members.tcl]

# MEMBERS AND THEIR AREA
set members [dict create]
foreach inst [$block getInsts] {
  set name [hub_region_of [$inst getName]]
  if {$name eq ""} {
    continue
  }
  dict lappend members $name $inst
}
foreach name {bridge port_a0 port_a1 port_a2 port_a3 hub trace_output} {
  if {![dict exists $members $name]} {
    utl::error FLW 157 "Region $name holds no register."
  }
}

# LOGIC WITH ITS REGISTERS
# The placer keeps every other cell out of a region, so a region of registers alone pushed
# their input logic outside it, and global route overflowed at the regions' edges (1,166
# tracks with the regions at a fifth of their area). The port regions, the hub and the
# bridge therefore also take the logic that feeds their registers' data inputs, back to
# the registers, ports and partitions that it starts from; a cell that feeds two regions
# stays with the placer.
proc hub_fanin_cone {inst} {
  set cone {}
  set seen [dict create]
  set pending {}
  set data [$inst findITerm D]
  if {$data ne "NULL"} {
    lappend pending $data
  }
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[dict exists $seen [$source getName]] || [$master isBlock] || [$master isSequential]
          || [$master getType] ne "CORE"} {
        continue
      }
      dict set seen [$source getName] 1
      lappend cone $source
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return $cone
}
set claims [dict create]
foreach name {bridge port_a0 port_a1 port_a2 port_a3 hub} {
  foreach inst [dict get $members $name] {
    foreach cell [hub_fanin_cone $inst] {
      dict set claims [$cell getName] $name 1
    }
  }
}
set logic [dict create]
dict for {cell regions} $claims {
  if {[dict size $regions] == 1} {
    set name [lindex [dict keys $regions] 0]
    dict lappend members $name [$block findInst $cell]
    dict incr logic $name
  }
}
set areas [dict create]
dict for {name insts} $members {
  foreach inst $insts {
    set master [$inst getMaster]
    dict incr areas $name [expr {[$master getWidth] * [$master getHeight]}]
  }
}

# The x centre of a partition's pins whose names start with one of the given names.
proc hub_pin_centre {inst_name names} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 155 "No partition $inst_name for the hub regions."
  }
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    regsub {\[.*$} [[$iterm getMTerm] getName] {} base
    if {$base ni $names} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$low eq "" || $centre < $low} { set low $centre }
    if {$high eq "" || $centre > $high} { set high $centre }
  }
  if {$low eq ""} {
    utl::error FLW 156 "Partition $inst_name has none of the pins $names."
  }
  return [expr {($low + $high) / 2}]
}

# A box of the band from y0 to y1, centred on x, wide enough for the region's registers,
# on whole sites.
proc hub_band_box {name x y0 y1} {
  upvar areas areas density density site_width site_width
  set width [expr {double([dict get $areas $name]) / $density / ($y1 - $y0)}]
  set half [expr {int(ceil($width / 2.0 / $site_width)) * $site_width}]
  set x [expr {int(round(double($x) / $site_width)) * $site_width}]
  return [list [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
}

# The bands lie between the partitions and the core's edge, on whole rows.
set checker_box [[$block findInst u_checker] getBBox]
set band_north [expr {int(ceil(double([$checker_box yMax] - [$core yMin]) / $row_height)) * $row_height + [$core yMin]}]
set band_south [expr {int(floor(double([$checker_box yMin] - [$core yMin]) / $row_height)) * $row_height + [$core yMin]}]
set north [list $band_north [$core yMax]]
set south [list [$core yMin] $band_south]

set port_pins [hub_port_pins]
set regions [dict create]
foreach agent {0 1 2 3} {
  dict set regions port_a$agent [hub_band_box port_a$agent [hub_pin_centre u_agent$agent $port_pins] {*}$north]
}
dict set regions hub [hub_band_box hub [hub_pin_centre u_checker $port_pins] {*}$north]

# Bridge: the north band over the checker, centred midway between the checker's west edge
# and the hub. The AHB-Lite side has 1.5 ns of its 2.5 ns period for the wires from the west
# edge's pins, while the handshake to the core side has one core period, so the bridge stands
# beside the register master. Anchored at the west column, it drew the register master's logic
# into the north band over agent 1's link layer, and global route overflowed there by 1,323
# tracks.
set hub_box [dict get $regions hub]
set bridge_centre [expr {([$checker_box xMin] + [lindex $hub_box 0]) / 2}]
dict set regions bridge [hub_band_box bridge $bridge_centre {*}$north]

# Trace output: the east column's lower half.
set agent3_east [[[$block findInst u_agent3] getBBox] xMax]
dict set regions trace_output [list $agent3_east [$core yMin] [$core xMax] \
  [expr {[$core yMin] + int(([$core yMax] - [$core yMin]) / 2 / $row_height) * $row_height}]]

dict for {name box} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $name] {
    $group addInst $inst
  }
  lassign $box x0 y0 x1 y1
  set gates [expr {[dict exists $logic $name] ? [dict get $logic $name] : 0}]
  utl::info FLW 158 [format "Region %s x %.2f to %.2f um, y %.2f to %.2f um, %d registers and %d gates at %.0f%%." $name \
    [expr {double($x0) / $micron}] [expr {double($x1) / $micron}] [expr {double($y0) / $micron}] \
    [expr {double($y1) / $micron}] [expr {[llength [dict get $members $name]] - $gates}] $gates \
    [expr {100.0 * [dict get $areas $name] / (double($x1 - $x0) * ($y1 - $y0))}]]
}
