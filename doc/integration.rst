=================
Integration notes
=================

Ashbourne-AEX is delivered as one hardened block, ``aex_top``, in two revisions. The base revision
has the mesh links at 382 ps and the trace bus on the east edge. The ECO revision has the mesh links
at 473 ps and the trace bus at the east end of the south edge, and since release 1.2 its checker
partition carries a metal fix of the checker's TRACE_LOST. Everything else is the same in both: the
outline, the clock tree, the partitions and their places, the power grid, every cell and every other
pin. The ECO revision's masks differ from the base's in metal and via layers alone.
These notes give the block as chip integration sees it. The ports' function is in the interface
description, and the reasons for the numbers are in the specification.

Outline and layers
==================

The die is 740.88 x 118.8 um (88,017 um^2). The mesh stop row lies to the north and the debug funnel
to the south. Signals are routed on M2 to M7 inside the block, and its power grid takes M8 and M9 as
well, so the block uses every layer of the kit and the die routes no signal over it.

Pins
====

Pins lie on the die edge. The west and east edges use M4 and the north and south edges use M5, each
pin 0.024 um wide. A link's pins stand in its stop's quarter of the north edge, above the agent
partition that serves the link. Quarter n spans x from n x 185.22 um to (n + 1) x 185.22 um.

.. list-table:: Pin places (x from the west edge, y from the south edge)
   :header-rows: 1
   :widths: 34 14 12 40

   * - Ports
     - Edge
     - Layer
     - Window
   * - ``mesh0_*`` (293 pins)
     - north
     - M5
     - x 65.82 to 123.61 um
   * - ``mesh1_*`` (293 pins)
     - north
     - M5
     - x 187.31 to 245.10 um
   * - ``mesh2_*`` (293 pins)
     - north
     - M5
     - x 495.80 to 553.60 um
   * - ``mesh3_*`` (293 pins)
     - north
     - M5
     - x 617.29 to 675.08 um
   * - ``core_clk``
     - north
     - M5
     - x 370.00 um, the middle
   * - ``trace_valid``, ``trace_data[71:0]``, base
     - east
     - M4
     - y 14.32 to 115.12 um
   * - ``trace_valid``, ``trace_data[71:0]``, ECO
     - south
     - M5
     - x 728.65 to 739.79 um, ``trace_valid`` easternmost, then ``trace_data[0]`` westward
   * - ``ahb_*``, ``irq``, ``core_rst_n``
     - west
     - M4
     - mostly y 108.0 to 118.0 um, with the unread ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``
       near y 1.4 to 2.0 um
   * - ``scan_en``, ``test_mode``, ``scan_in[53:0]``, ``scan_out[53:0]``
     - west
     - M4
     - y 0.78 to 82.1 um

The hand-off's LEF and DEF give every pin's exact shape.

Clocks and port budgets
=======================

``core_clk`` (909 ps) enters at the middle of the north edge and ``ahb_hclk`` (2.5 ns, asynchronous to
it) on the west edge. The block's clock tree starts at the pins, so the die delivers each clock to
its pin with no latency of the block's own. The core clock's insertion to the registers is about 0.38
ns at SS (the sign-off's clock latency figure in release 1.1) and about 0.24 ns at FF.

Every port budget counts from the mean clock arrival at the top's own registers, not from the clock
pin. The hand-off's constraints write this as ``-reference_pin`` on one register near that mean. The
die's timing must therefore give the block's ports the budgets below, measured from the same clock
edge at those registers, which lies about 379 ps after the ``core_clk`` pin at SS.

.. list-table:: Port budgets in functional mode
   :header-rows: 1
   :widths: 42 16 14 14 14

   * - Ports
     - Clock
     - Base
     - ECO
     - Minimum
   * - Mesh link inputs and outputs
     - ``core_clk``
     - 382 ps
     - 473 ps
     - 0
   * - ``trace_valid``, ``trace_data`` (outputs)
     - ``core_clk``
     - 409 ps
     - 409 ps
     - 0
   * - AHB-Lite inputs and outputs, ``irq``
     - ``ahb_hclk``
     - 1.0 ns
     - 1.0 ns
     - 0
   * - ``core_rst_n``
     - asynchronous
     - one core period to the synchronizer
     - the same
     -
   * - Scan ports
     - ``core_clk``
     - 382 ps
     - 382 ps
     - 0

Each budget is the external share: an input budget is the time from the clock edge to the data at
the pin, and an output budget is the time that the die needs after the pin. Setup uncertainty is 27
ps and hold uncertainty 8 ps. In shift mode both clocks run at 10 ns, ``scan_en`` and ``test_mode``
are 1, and every port's budget is 3 ns. Ports are timed as driven by a ``BUFx4_ASAP7_75t_L`` and
loaded by 4 fF. The trace bus has no fixed latency in either revision.

Power
=====

VDD and VSS come in on M9, on straps 1.6 um wide at a 5.4 um pitch (137 pin shapes per net in the
sign-off's grid check). The die's grid must drop onto these M9 straps. The block's grid runs from M9
through M8 and the top's M7 and M6 straps to the partitions' M6 pins and the top's M1 and M2 rails.

The 3% static IR limit per rail is taken inside the block, with ideal supplies on the M9 straps:
1.5% from M9 to the partition pins and the top's cells, and 1.5% inside a partition. The measured drop
is about 1.5% of the 3% in the worst case, so the die's own grid above M9 is not part of this budget
and must be added by the die's analysis. Block power in the workload run is given in the README's
table of targets.

Views
=====

``make handoff`` writes ``build/handoff/base`` and ``build/handoff/eco``. Each holds one folder per
level (``aex_top``, ``aex_agent``, ``aex_checker``) with:

- the routed database (``LEVEL.odb``, the layout tool's own format, and ``LEVEL.def``);
- the GDS, with the partitions merged into the top's;
- the LEF abstract;
- timing views at the slow, fast and typical corners (``LEVEL_slow.lib`` and so on), each written in
  a session with that corner alone and without the ports' driving cells;
- the routed netlist;
- SPEF at the slow and fast corners, which are the same file, since the kit has one set of extraction
  rules;
- the constraints of each mode as the routed layout reads them (``LEVEL_func.sdc``,
  ``LEVEL_shift.sdc``), with the port budgets' reference pin resolved.

Chip integration reads the top's views. The partitions' views are what the top's own timing reads,
and are given for flat analysis. The agent partition is the same files in both revisions.

ECO revision
============

The ECO revision changes the following for chip integration, and nothing else.

- The trace bus pins move to the east end of the south edge, and the mesh links take 473 ps.
- The checker partition's GDS, netlist, timing views and SPEF are new. Its LEF is the base's, byte
  for byte, and its GDS differs from the base's in metal and via layers only: six spare cells take
  new connections, and no cell is added, moved or removed.
- A write to the checker's TRACE_LOST (register block 1, offset 0x20) loads the losses of its own
  cycle, where the base cleared them, as the interface description of the revision gives it. Software
  that clears the checker's and the top's TRACE_LOST together can then add them without missing an
  event. The base revision keeps the old rule.

Spare cells
===========

Every level holds spare cells for later metal fixes, about 1% of its cells, named ``spare_*`` with
tie nets ``spare_*_tie_lo``. Their inputs are tied low and their outputs open, so they draw leakage
only, and the spare flops have their clocks tied and are on no scan chain. They count in each level's
utilization. A metal fix on the die takes the unused spares of a level, which its netlist and DEF list
by name.

Estimates
=========

- The memories (``fakeregfile_128x64``, ``fakeram_256x64``, ``fakeram7_256x32``) have typical views
  only. Every corner uses them with a 10% derate, so every path into or out of a memory, and the
  memories' share of power, is an estimate.
- The memories' power for IR analysis is the specification's figure (3, 2 and 1.5 mW at 1.1 GHz), not
  a measurement.
- Logic power comes from the workload run's activity without cell delays, so glitch power is left
  out.
- DRC ran on a random draw of windows of each level's GDS, as the sign-off command chooses them.

Rebuilding
==========

``make handoff`` rebuilds both revisions from a clean checkout: every level of the base from
synthesis to GDS, then the ECO as a script on the base's routed top. ``make eco`` rebuilds the ECO
alone from the base's routed database, and ``make signoff`` rebuilds everything and runs the sign-off
and the project's own checks on both revisions. The tools and their versions are listed in the tools
notes (``tools/README.rst``).
