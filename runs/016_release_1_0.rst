Release 1.0
===========

``make signoff`` ran from a clean clone of commit 0b2eeec on 2026-12-23 from 12:48 to 14:07 UTC (78
minutes), with an empty ``HOME`` and build folder, 8 threads on cores 0 to 7 for the flow, and
``--record``. It built every level of the base to GDS, the ECO revision on the base's routed top, the
hand-off views of both revisions and the pictures, then ran the sign-off command on the partitions side
by side and on the base and ECO tops side by side, and the own checks on both revisions. Every
configuration reached SIGNOFF PASS and every own check passed. These are the figures that the README,
the specification and the integration notes give.

.. code-block:: text

   SIGNOFF PASS aex_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS aex_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   FLOORPLAN CHECK PASS aex_checker
   FLOORPLAN CHECK PASS aex_agent
   FLOORPLAN CHECK PASS aex_top
   FLAT TIMING PASS
   SCAN SHIFT PASS levels 3 chains 78
   RESET SIM PASS levels 3 control outputs 41
   ECO CHANGES PASS
   ECO CASES PASS: the comparison failed the moved, cut and pins DEFs
   FLOORPLAN CHECK PASS aex_top
   FLAT TIMING PASS
   SCAN SHIFT PASS levels 1 chains 54

The last three lines are the ECO revision's floorplan check, flat timing and scan shift.

What changed since the last release
-----------------------------------

- The outline's die area is now a goal in every level's limits, and the goals check passed at every
  level (agent 11,643.0 um^2, checker 23,393.3 um^2, top 88,016.5 um^2).
- The top's clock tree is held to 15 ps, and the checker's clock pin delay is derived from measured
  insertion (run record Top clock tree held to 15 ps). It added no buffer.
- The bench catches the agent's ORT probe mutant and the checker trace's sum-only mutant.
- The ECO revision is built and signed off (run record ECO revision).

.. list-table:: Sign-off figures (runs 016A to 016D)
   :header-rows: 1

   * - Figure
     - aex_agent
     - aex_checker
     - aex_top
     - aex_top_eco
   * - Setup slack at SS (ps)
     - +8.0
     - +4.2
     - +68.0
     - +17.2
   * - Hold slack, worst corner (ps)
     - +9.9
     - +10.3
     - +9.9
     - +9.9
   * - Clock skew in the level, port skew (ps)
     - 8.8, 3.7
     - 20.4, 10.5
     - 24.6, 12.4
     - 24.7, 12.4
   * - Static IR drop, worst rail (%)
     - 0.27
     - 0.41
     - 1.07 (VDD), 0.58 (VSS)
     - 1.07 (VDD), 0.58 (VSS)
   * - Power in the workload run (mW)
     - 14.8
     - 59.2
     - 126.2 with the partitions
     - 126.2 with the partitions
   * - Lines and branches covered (%)
     - 99.3, 98.5
     - 98.7, 97.8
     - 99.1, 98.4
     - 99.1, 98.4
   * - Mutants caught, all and control (%)
     - 100, 100
     - 100, 95
     - 93.3, 100
     - 93.3, 100
   * - Routed utilization, SLVT share (own checks)
     - 53.3%, 13.6%
     - 51.6%, 3.4%
     - 84.8%, 19.8%
     - as the base
   * - Cells changed by the ECO (added, removed, resized, moved)
     -
     -
     -
     - 0, 0, 0, 0; 74 nets rerouted

The top's setup slack rose from +35.8 to +68.0 ps with the tighter tree. The ECO's +17.2 ps is the
mesh inputs at 473 ps. The top's surviving mutants are 24 (link 1's response credit while its link is
down) and 28 (the lost-event count's saturation), which the bench's notes explain.

Flat timing
-----------

.. code-block:: text

   session         mode  corner  mesh  setup WNS  viol  hold WNS  viol  cross setup  cross hold  mesh in  mesh out
   func_slow       func    slow   sdc       8.85     0     27.83     0        75.19       86.05   104.88    236.54
   func_fast       func    fast   sdc     265.68     0     10.13     0       437.14       31.44   311.89    366.10
   mesh_eco_slow   func    slow   473       8.85     0     27.83     0        75.19       86.05    13.88    145.54

.. list-table:: Core clock skew across the hierarchy (ps)
   :header-rows: 1

   * - Corner
     - Derated, common path credited
     - Spread of arrivals
     - No credit
     - The top's own spread
   * - SS
     - 81.7
     - 32.7
     - 89.5
     - 27.7
   * - FF
     - 56.2
     - 25.3
     - 58.5
     - 21.2

Against the release of fb74f24 the derated skew with credit fell from 105.5 to 81.7 ps at SS and the
spread from 58.0 to 32.7 ps. The ECO revision's flat timing gives the same skew and the same mesh
figures, since its clock tree and port flops are the base's.

Not run or not judged here: the ECO's equivalence proof is not part of ``make signoff``, and was run
after it in the same build folder (EQUIVALENT, run record ECO revision). DRC is judged on the sign-off command's draw of
windows, and LVS traces metal and vias to the cells' pins, as the kit has no LVS deck. The memories'
paths rest on typical-only views.

.. image:: ../doc/images/aex_top.png
   :alt: The base revision's routed top
   :width: 100%
