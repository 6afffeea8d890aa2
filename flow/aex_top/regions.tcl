# REGIONS
# The trace output registers stand at the south-east corner, in the east column's lower
# half, within reach of the east-edge trace pins and of the south edge's east end, where the
# ECO moves the trace bus. The region is inclusive; the placer keeps other cells out of it.
#
# The hub (register master, run controller, trace selector) and the AHB-Lite bridge have no
# region. Trials on the release 1.3 partitions, each judged at global and detailed route,
# found none that routed, because the placer keeps every other cell out of a region:
#   - the whole hub in 140 um of the north band: global route overflow 69,849 tracks;
#   - the agents' port registers beside their pins and the shared registers over the checker,
#     registers alone at half density: 835; at a fifth of their area: 1,166, at the regions'
#     edges;
#   - the bridge in the west column: the hub's logic followed it over agent 1's link layer,
#     1,323;
#   - the trace selector's event registers in the middle of the south band: 163, at the
#     region's west edge;
#   - the port, shared-register and bridge regions with the logic that feeds them, over the
#     checker: global route passed (2 and 1 tracks) but detailed routing left 4,619, 2,164 and
#     4,056 faults around the shared registers;
#   - the agents' port regions alone, with their logic: the register master's read select
#     followed agents 0 and 1 over agent 1's link layer, 217.
# The top's side of each crossing is instead held to the partition's budget by the timing
# that the top's layout reads (see the budget views in the Makefile).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

source [file join [file dirname [info script]] region_members.tcl]

set agent3_east [[[$block findInst u_agent3] getBBox] xMax]
set regions [dict create trace_output [list $agent3_east [$core yMin] [$core xMax] \
  [expr {[$core yMin] + int(([$core yMax] - [$core yMin]) / 2 / $row_height) * $row_height}]]]

dict for {name box} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[region_of [$inst getName]] eq $name} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 157 "Region $name holds no register."
  }
  lassign $box x0 y0 x1 y1
  utl::info FLW 158 [format "Region %s x %.2f to %.2f um, y %.2f to %.2f um, %d registers." $name \
    [expr {double($x0) / $micron}] [expr {double($x1) / $micron}] [expr {double($y0) / $micron}] \
    [expr {double($y1) / $micron}] $count]
}
