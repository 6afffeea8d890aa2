set inputs $::env(REF_INPUTS)
set top $::env(REF_TOP)
set out [open $::env(REF_OUT) w]

proc ps {value} {
  return [format %.2f $value]
}

# LAYOUT
# The top alone, with its partitions as blocks by their timing views, one corner loaded and
# sign-off's own extraction of the top at that corner, as sign-off times it.
foreach library $::env(REF_LIBERTY) {
  read_liberty $library
}
read_verilog $inputs/$top.v
link_design $top
read_spef $inputs/${top}_$::env(REF_CORNER).spef

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(REF_SDC)
set_propagated_clock [all_clocks]

# PICKS
# The helper's own pick in this session, and each named pick's clock arrival against the
# mean of the top's registers.
set clock $::env(REF_CLOCK)
set own [get_full_name [lindex [at_mean_arrival $clock] end]]
set mean [mean_clock_arrival $clock]
puts $out "session corner $::env(REF_CORNER) mean [ps $mean]"
set picks [list session $own]
foreach {name pin} $::env(REF_PINS) {
  lappend picks $name $pin
}
foreach {name pin_name} $picks {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    puts $out "missing $name $pin_name"
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $out "pick $name $pin_name early [ps $early] late [ps $late]"
}
puts $out end
close $out
