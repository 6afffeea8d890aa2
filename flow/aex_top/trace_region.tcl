# TRACE OUTPUT REGION
# The trace output registers stand at the south-east corner, in the east column's lower
# half, within reach of the east-edge trace pins and of the south edge's east end, where
# the ECO moves the trace bus. The region is inclusive, so other cells may share it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set column_west [expr {[$die xMax] - round($::env(TOP_COLUMN) * $micron) + round(1.08 * $micron)}]
set region_north [expr {([$core yMin] + [$core yMax]) / 2}]

set region [odb::dbRegion_create $block trace_output]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $column_west [$core yMin] [$core xMax] $region_north
set group [odb::dbGroup_create $region trace_output]

set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_trace_filter\.trace_(data|valid)_q\\?\[?} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  utl::error FLW 131 "No trace output register found for the trace output region."
}
utl::info FLW 132 "Trace output region holds $members registers."
