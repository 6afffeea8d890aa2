# HUB REGION MEMBERS
# The region of each of the top's registers, from its synthesized name, shared by the flow's
# hub regions and the floorplan check. A region holds the registers at the ends of the
# crossings that it anchors; the rest of the hub, logic and registers, is left to the placer,
# which puts it between the anchored registers. Register names are u_<unit>.<register>[<bit>],
# with the bit counted over the flattened array, so that a partition's slice of an array is
# a range of bits.
proc hub_region_of {name} {
  set bit {\\?\[(\d+)\\?\]}
  if {[regexp {^u_trace_filter\.trace_(data|valid)_q} $name]} {
    return trace_output
  }
  # The trace selector's event registers are left to the placer: anchored in the middle of
  # the south band, they overflowed global route at the region's west edge by 146 tracks,
  # where the events of agents 0 and 1 meet agent 0's completion stream.
  # The bridge, the core reset synchronizer and the core side's request synchronizer.
  if {[regexp {^u_ahb_bridge\.|^u_reset_distribution\.u_reset_sync\.|^u_register_master\.u_request_sync\.} $name]} {
    return bridge
  }
  # A partition's slice: the run phase (3 bits a partition, the checker last), the register
  # bus (checker first: one request bit, 32 data bits), the run controller's status (agents
  # 0 to 3, then the checker's own four) and 20 busy bits an agent.
  if {[regexp "^u_run_controller\\.run_phase_q$bit" $name -> index]} {
    return [hub_partition_region [expr {$index / 3}]]
  }
  if {[regexp "^u_register_master\\.rb_(req|ack|error)_q$bit" $name -> kind index]} {
    return [hub_partition_region [expr {($index + 4) % 5}]]
  }
  if {[regexp "^u_register_master\\.rb_rdata_q$bit" $name -> index]} {
    return [hub_partition_region [expr {($index / 32 + 4) % 5}]]
  }
  if {[regexp "^u_run_controller\\.(link_up|init_done|run_done|drained|readback_done)_q$bit" $name -> kind index]} {
    return [hub_partition_region $index]
  }
  if {[regexp "^u_run_controller\\.ort_busy_q$bit" $name -> index]} {
    return [hub_partition_region [expr {$index / 20}]]
  }
  # The registers that every partition shares: address, write data and the trace settings,
  # and the checker's own status registers.
  if {[regexp {^u_register_master\.(rb_addr_q|rb_wdata_q|rb_write_q|trace_control_q)} $name]} {
    return hub
  }
  if {[regexp {^u_run_controller\.(clear_done|checker_idle|compare_done|compare_pass)_q} $name]} {
    return hub
  }
  # Reset: the second stage of each partition's copy beside it (copies 0 to 3 the agents,
  # 4 the checker). The other copies and every first stage are left to the placer, which
  # spreads them along the way.
  if {[regexp "^u_reset_distribution\\.stage2_q$bit" $name -> index]} {
    if {$index <= 4} {
      return [hub_partition_region $index]
    }
  }
  return ""
}

# Partitions 0 to 3 are the agents, 4 the checker, whose port registers stand in the hub.
proc hub_partition_region {partition} {
  if {$partition == 4} {
    return hub
  }
  return port_a$partition
}

# The pins whose x centre places a partition's port region: its run control and register
# bus pins on the north edge.
proc hub_port_pins {} {
  return {core_rst_n run_phase rb_req rb_write rb_addr rb_wdata rb_ack rb_error rb_rdata
    init_done run_done drained readback_done ort_busy}
}
