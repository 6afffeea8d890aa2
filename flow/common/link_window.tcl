# LINK WINDOW
# A0 and A1 stand R0 and A2 and A3 MY, mirror images about the middle of the die, so a
# window of the agent's north edge that lies in quarter 0 for A0 and in quarter 1 for A1
# also lies in quarters 3 and 2 for A3 and A2. Sets link_window_start and link_window_end
# in um from the agent's west edge.
set link_agent_width $::env(AGENT_WIDTH)
set link_quarter [expr {$::env(TOP_WIDTH) / 4}]
set link_first_x $::env(TOP_COLUMN)
set link_second_x [expr {$link_first_x + $link_agent_width + $::env(TOP_CHANNEL)}]
set link_clearance 2.0

set link_window_start [expr {max($link_clearance, $link_quarter - $link_second_x + $link_clearance)}]
set link_window_end [expr {min($link_agent_width - $link_clearance, \
  $link_quarter - $link_first_x - $link_clearance, \
  2 * $link_quarter - $link_second_x - $link_clearance)}]
if {$link_window_end - $link_window_start < 40.0} {
  utl::error FLW 123 "The link window from $link_window_start to $link_window_end um is too narrow."
}
