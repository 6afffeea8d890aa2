ECO revision
============

The ECO revision raises every mesh link port's input and output delay from 382 to 473 ps and moves
the trace bus (``trace_valid``, ``trace_data[71:0]``) from the east edge to the east half of the south
edge. The clock tree, the SRAMs, the partitions and their places, every other pin and the outline
stay as the base has them. The ECO is ``eco/aex_top_eco.tcl``, run by ``make eco`` on the routed base
database of the top. These figures come from the release run of commit 0b2eeec (run record Release
1.0), where the ECO took under a minute.

What the script did
-------------------

- It read the base's final database with the ECO's constraints (``eco/aex_top_eco.sdc``, the base's
  with the mesh budget at 473 ps) and the base's extracted parasitics, read once before and once after
  the constraints so that the port budgets count from the mean arrival with the wires.
- It placed the 73 trace pins on the south edge on every third M5 track, from x 728.652 to 739.788 um,
  ``trace_valid`` easternmost, skipping the tracks beside the south band's M5 straps at x 730.38 and
  735.78 um.
- It destroyed the wires of the 73 trace nets, routed them again by incremental global and detailed
  routing, and checked the result: 0 router violations and 0 antenna violations.
- It extracted the routed layout and timed both corners. Setup and hold were met, so no cell was
  added, resized or moved, and fill was left as it was.

.. code-block:: text

   [INFO FLW-0142] Placed 73 trace pins on the south edge from x 728.652 to 739.788 um.
   [INFO FLW-0143] Routed with 0 violations and 0 antenna violations.
   [INFO FLW-0146] The routed change meets setup and hold at both corners, so no cell is changed.

Before and after
----------------

Both columns are timed with the ECO's constraints on the final databases' extracted parasitics, the
base's before and the ECO's after. Setup is at SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - Check (func mode)
     - Base layout
     - ECO layout
   * - Worst setup
     - 13.9
     - 14.0
   * - Worst hold
     - 10.1
     - 10.1
   * - Mesh inputs, setup and hold
     - 13.9, 15.1
     - 14.0, 15.1
   * - Mesh outputs, setup and hold
     - 145.3, 21.8
     - 145.4, 21.8
   * - Trace outputs, setup and hold
     - 229.2, 27.3
     - 153.0, 24.5
   * - Cells added, removed, resized, moved (``make eco-changes``)
     -
     - 0, 0, 0, 0 of 29,559
   * - Pins moved
     -
     - 73, all from east to south

The mesh budget takes 91 ps from the mesh inputs' setup slack (104.9 ps at 382 ps in flat timing).
The trace outputs lose 76 ps because the inverters that drive the highest trace bits still stand
beside the old east pins, up to about 115 um north of the new ones. Moving them would free that slack
but would also move cells, which the setup margin does not call for. In shift mode every figure is
over 5 ns of setup and the same hold as above.

The ECO's own checks
--------------------

- ``make eco-changes`` compares the ECO's final DEF with the base's: no cell changed, 73 pins moved,
  all of them trace pins, the die unchanged. ``make eco-changes-cases`` shows the comparison failing on
  a DEF with 6% of the cells moved, on a cut-off DEF, and on the ECO's DEF when ``trace_valid`` is not
  among the pins it may move.
- ``make check-routed-eco`` runs the floorplan check on the ECO's DEF, with the trace pins held to the
  east half of the south edge and every other pin to its planned side and window. Run on the same DEF
  with the base's trace side, it fails on every trace pin (``pin trace_data[0] is on the south edge,
  planned east``).
- ``make flat-timing-eco`` times the ECO's hierarchy in func and shift at SS and FF with the mesh ports
  at 473 ps. Its summary, given 382 ps as the revision's budget, fails (``mesh budget 473, expected
  382``, and no functional session at that budget to measure the skew). ``make scan-shift-eco``
  shifts every chain of the ECO's netlist.
- ``make equivalence-eco`` proves the ECO's routed top equal to the frozen RTL with the partitions as
  black boxes. Run after the release in its build folder, on the release's ECO netlist: EQUIVALENT,
  exit 0, in 4 s. It is not part of ``make signoff``. A copy of the routed top with one AND gate
  before ``u_run_controller.phase_q[1]`` made an OR failed as NOT-EQUIVALENT.
- The sign-off configuration ``signoff/aex_top_eco.toml`` includes the locked limits, adds the mesh
  ports' 0.473 ns budgets in func, and freezes ports, netlist, logic, clock tree, placement, pins,
  pin order and outline against the base's final DEF, with the 73 trace pins as the only exception.
  In a trial on the same layout the frozen check passed 9 of 9 items, and timing and electrical passed
  with +17.2 ps of setup at SS and +9.9 ps of hold.

The release run's sign-off and own-check results for the ECO are in the run record Release 1.0.

.. image:: ../doc/images/aex_top_eco.png
   :alt: The ECO revision's routed top
   :width: 100%
