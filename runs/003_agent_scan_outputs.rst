Agent scan outputs in the flow's timing mode
============================================

After the agent's first clock tree the flow's repair met timing, while the stage report
in func mode showed one path 20 ps short, from the last flop of a scan chain to its
``scan_out`` port.

.. code-block:: text

   Startpoint: u_response_buffer.input_q[79]$_DFF_P_
   Endpoint: scan_out[7] (output port clocked by core_clk)
     85.2  289.9 v u_response_buffer.input_q[79]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     62.6  352.5 ^ rebuffer1103/Y (INVx1_ASAP7_75t_R)
     ...
    -382.0  682.9   output external delay
    -20.2   slack (VIOLATED)

Cause
-----

The flow times the functional period with ``scan_en`` free, so that shift paths get hold
repair, and for that mode the constraints gave every scan port a budget of 0, to keep
``scan_en`` from being timed through its whole tree within one functional period. That
left the scan outputs unconstrained in the flow, although in func mode the last flop of
each chain still drives its port and the partition's limits give every output 382 ps.
Repair had hung the port on a weak inverter pair that also serves functional loads.

Fix
---

In the flow's mode the scan inputs keep no budget and the scan outputs keep their func
budget (commit 9713cea, both partitions). The agent after its next clock tree:

.. list-table:: Agent, func mode, slow corner, after the tree
   :header-rows: 1

   * - Constraints
     - WNS (ps)
     - TNS (ps)
   * - Scan outputs free in the flow
     - -20.2
     - -20.2
   * - Scan outputs at 382 ps in the flow
     - +4.9
     - 0
