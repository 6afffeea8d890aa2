# PORT BUFFERS
# The flow leaves the top's ports unbuffered, so that the mesh port flops meet their pins
# directly. A port whose net also reaches logic, not registers, buffers and inverters alone,
# gets one buffer at its pin, as sign-off asks of a port that switches. No mesh port is among
# them, since the mesh port flops have no reset gate. Clock ports have their tree.
# Repair would take the buffers out again as paying nothing, so they are kept untouched.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_ports {core_clk ahb_hclk}
set buffered 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  set reaches_logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(SDFH|DFF|BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set reaches_logic 1
    }
  }
  if {!$reaches_logic} {
    continue
  }
  set box [$port getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
    -location $location -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr buffered
}
utl::info FLW 130 "Buffered $buffered ports that reach logic."
