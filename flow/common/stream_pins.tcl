# COMPLETION STREAM PINS
# A completion stream's pins keep one order and pitch on the agent's east edge and on the
# checker's side edges, so that the near streams cross their channels as straight wires.
# The valid bit comes first, then the data bits and the bank credits, from 2 um above the
# partition's south edge at three M4 tracks apiece. Returns the count of pins placed.
proc place_stream_pins {prefix edge_x} {
  set pitch 0.144
  set start 2.0
  set names [list ${prefix}valid]
  set data_bits [llength [get_ports ${prefix}data[*]]]
  for {set bit 0} {$bit < $data_bits} {incr bit} {
    lappend names "${prefix}data\[$bit\]"
  }
  foreach port [lsort -dictionary [lmap port [get_ports ${prefix}credit[*]] { get_name $port }]] {
    lappend names $port
  }
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $edge_x [expr {$start + $index * $pitch}]] \
      -pin_size {0.084 0.024} -force_to_die_boundary
    incr index
  }
  return [llength $names]
}
