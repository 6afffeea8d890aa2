Release 1.1
===========

``make signoff`` ran from a clean clone of commit c118252 on 2026-12-23 from 20:47 to 22:30 UTC, with
an empty build folder, 8 threads on cores 0 to 13 for the flow, and ``--record``. It built both
revisions, the hand-off views and the pictures, ran the sign-off command on the partitions side by
side and on the two tops side by side, and the own checks on both revisions. The power goal is met:
the hierarchy reads 96.16 mW on the workload against 113.0 mW, 23.8% below release 1.0. The partitions
pass. The base top misses hold at FF by 0.9 ps on one mesh input, and the ECO revision fails its
frozen check, because the ECO script had to repair the mesh outputs at 473 ps. Release 1.1 is
therefore not signed off.

.. code-block:: text

   SIGNOFF PASS aex_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL aex_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL aex_top_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record
   FLOORPLAN CHECK PASS aex_checker
   FLOORPLAN CHECK PASS aex_agent
   FLOORPLAN CHECK PASS aex_top
   FAIL func_fast: hold WNS -0.79 ps with 1 violating endpoints
   FAIL mesh_eco_slow: mesh output setup slack -23.98 ps at 473 ps
   FLAT TIMING FAIL
   SCAN SHIFT PASS levels 3 chains 78
   RESET SIM PASS levels 3 control outputs 41
   ECO CHANGES PASS
   ECO CASES PASS: the comparison failed the moved, cut and pins DEFs
   FLOORPLAN CHECK PASS aex_top
   FLAT TIMING PASS
   SCAN SHIFT PASS levels 1 chains 54

Power
-----

.. list-table:: Power on the workload at TT, sign-off figures (mW)
   :header-rows: 1

   * - Level
     - Release 1.0
     - Release 1.1
     - Registers
     - Clock tree and gates
     - Macros with allowance
   * - aex_agent (each of four)
     - 14.78
     - 8.93
     - 5.73 to 3.09
     - 2.82 to 1.70
     - 5.09 to 2.98
   * - aex_checker
     - 59.16
     - 52.45
     - 4.89 to 3.71
     - 3.35 to 2.69
     - 48.34 to 43.44
   * - aex_top, own logic
     - 7.89
     - 7.99
     - 3.79 to 3.79
     - 2.63 to 2.60
     -
   * - Hierarchy (goal 113.0)
     - 126.17
     - 96.16
     -
     -
     -

The agent partitions return 23.4 mW of the 30.0 mW, the ring macro's clock gate about 2.1 mW of each
partition's 5.85 mW. The checker returns 6.7 mW, 4.9 mW of it from the bank macro clocks. Each table
by unit and kind, before and after, is in Power tables of releases 1.0 and 1.1 (``make
power-groups`` prints one run's). The top's own logic is unchanged: its gates were taken out (run
record Clock gating for the power goal).

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - aex_agent
     - aex_checker
     - aex_top
     - aex_top_eco
   * - Setup slack at SS
     - +20.7 ps
     - +1.7 ps
     - +42.9 ps
     - +55.5 ps
   * - Hold slack
     - +10.9 ps
     - +10.4 ps
     - -0.9 ps (FF)
     - +10.3 ps
   * - Clock latency at SS
     - 196.3 ps
     - 239.1 ps
     - 402.8 ps
     - 402.8 ps
   * - Skew, derated with common path credit, SS / FF (flat)
     -
     -
     - 98.5 / 73.1 ps
     - 98.8 / 73.3 ps
   * - IR drop, worse rail
     - 0.30%
     - 0.36%
     - 0.95%
     - 0.95%

.. code-block:: text

   fail hold/func/FF: -0.000855 ns (at least 0), mesh0_rsp_data[54] to u_link0.rsp_data_port_q[54]$_DFF_P_/D;
        1 of 6863 endpoints miss, by 0.000855 ns in all
   fail netlist: 1616 changes: _08766_ (was INVx1_ASAP7_75t_L A=hold25435.Y, is INVx3_ASAP7_75t_R ...
   fail placement: 83 changes: _08773_ (was 739.422 114.21 MX, is 738.612 114.21 MX), hold23282 ...

The partitions' trees are 30 to 34 ps longer with their gates, so the top's tree now drives the
partition pins earlier against its own registers, and the top's own registers spread over 42.9 ps at
SS (27.7 ps at release 1.0). The register that captures mesh 0's response bit 54 arrives 56 ps after
the register that the port budgets count from, at FF, and the hold buffers that the flow put on the
input (70 ps) fall 0.9 ps short of it. The flow repairs hold against a reference register chosen with
placement parasitics after the tree, which is not the one that sign-off chooses on the routed layout.

The mesh outputs at 473 ps read -24.0 ps on the base: the port registers of link 3 stand at the late
end of the top's spread, and their output nets carry up to 290 ps of hold buffers. The ECO script
repaired them as it is written to do where a check misses: 1,411 cells resized and 105 hold buffers
added (4.61% of the base's cells, within the 5% of the ECO changes check), after which the ECO reads
+55.5 ps. The ECO's sign-off configuration freezes the netlist and placement except for the trace
pins, so its frozen check fails on those changes.

What is open
------------

- The top's port registers need to sit near the mean arrival again. Leaf clusters of port registers
  balanced to the mean after the tree, or hold repair against the routed reference register, are the
  next steps, followed by a base that meets 473 ps on the mesh outputs with its tree as built.
- Flat timing and the ECO's frozen check follow from the same cause.

Both were taken up in run record Port reference after routing, and release 1.1 was signed off at
commit bc4adb7 (run record Release 1.1 signed off).
