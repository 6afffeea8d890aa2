# COMPLETION RING
# The ring stands at the south-west corner, mirrored so that its pins (on the master's
# west edge) face the completion builder. The completion pins leave at the south-east
# corner, and the link pins along the north edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {u_ring\.} [$inst getName]]} {
    utl::error FLW 122 "No place is planned for the memory [$inst getName]."
  }
  set x [expr {double([$core xMin]) / $micron}]
  set y [expr {double([$core yMin]) / $micron}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
}
