# PARTITIONS
# West to east: west column, A0, A1, checker, A2, A3, east column, with one channel
# between neighbours, all on the south band. A2 and A3 are mirrored, so every agent's
# completion pins at its south-east corner face the checker.
set column $::env(TOP_COLUMN)
set channel $::env(TOP_CHANNEL)
set agent_width $::env(AGENT_WIDTH)
set checker_width $::env(CHECKER_WIDTH)
set band $::env(TOP_BAND)

set agent_step [expr {$agent_width + $channel}]
set checker_x [expr {$column + 2 * $agent_step}]
set places [dict create \
  u_agent0 [list $column R0] \
  u_agent1 [list [expr {$column + $agent_step}] R0] \
  u_checker [list $checker_x R0] \
  u_agent2 [list [expr {$checker_x + $checker_width + $channel}] MY] \
  u_agent3 [list [expr {$checker_x + $checker_width + $channel + $agent_step}] MY]]

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $places $name]} {
    utl::error FLW 125 "No place is planned for the block $name."
  }
  lassign [dict get $places $name] x orientation
  place_macro -macro_name $name -location [list $x $band] -orientation $orientation
}
