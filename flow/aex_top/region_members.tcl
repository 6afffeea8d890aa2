# REGION MEMBERS
# The region of each of the top's registers, from its synthesized name, shared by the flow's
# regions and the floorplan check.
proc region_of {name} {
  if {[regexp {^u_trace_filter\.trace_(data|valid)_q} $name]} {
    return trace_output
  }
  return ""
}
