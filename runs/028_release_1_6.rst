Release 1.6: a time-out for INIT and RUN
========================================

Release 1.6 changes the top's RTL after RTL freeze, so that a request the stop never answers can't
hold a run in INIT or RUN for ever, and lays out both revisions of the top again. The partitions'
RTL and layouts are unchanged. ``make signoff`` ran from a clean clone of commit 4cbdad6 from
2026-12-25 17:02 UTC (runs 028A to 028E), with an empty build folder, 8 threads on cores 8 to 14
for the flow and the sign-off command at version 1.6d with ``--record``. Every level of both revisions passes the sign-off command.
make ended with an error from one own check, the budget cover check, on one group in each revision.
The run ended at 19:15 UTC.

.. code-block:: text

   SIGNOFF PASS aex_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_checker_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS aex_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   FLOORPLAN CHECK PASS aex_checker, aex_agent, aex_top
   FLOORPLAN CASES PASS: the check failed the DEF with a trace output register out of its region
   FLAT TIMING PASS
   FAIL budget short: aex_agent stream output: u_agent2/cmp_data[161] takes -20.1 ps at FF, under its budget of 0
   (the ECO revision: the same group)
     hold: the picks' early arrivals at FF differ by -7.86 ps, against the flow's hold margin of 10 ps: covered
   PORT REFERENCE PASS aex_top
   SCAN SHIFT PASS levels 3 chains 78
   RESET SIM PASS levels 3 control outputs 41
   GATE CHECKS PASS: 12 runs, 720116 edges checked, 16 queues with 11521824 queue edges checked, highest count 4
   GATE CHECKS CASE PASS: gate check caught it in every run (pending, loss, read_gate)
   GATE CHECKS CASE PASS: overflow check caught it in test=contention
   GATE CHECKS CASE PASS: underflow check caught it in test=contention
   BENCH (pass expected) PASS levels 1 runs 1        (trace filter bench, RTL)
   BENCH (fail expected) PASS levels 1 runs 1        (trace filter bench, count that wraps)
   ECO CHANGES PASS (aex_top: 0 of 36716 cells changed, 73 pins moved; aex_checker: 0 of 45668)
   ECO CASES PASS: the comparison failed the moved, cut and pins DEFs
   FLOORPLAN CHECK PASS aex_top, aex_checker (ECO)
   FLAT TIMING PASS (ECO)
     hold: the picks' early arrivals at FF differ by -2.81 ps, against the flow's hold margin of 10 ps: covered
   PORT REFERENCE PASS aex_top_eco
   SCAN SHIFT PASS levels 1 chains 54; levels 1 chains 16 (ECO)
   Verdict: EQUIVALENT (exit 0), twice (ECO top against the RTL, fixed checker against the patched RTL)
   BENCH (fail expected) PASS; BENCH (pass expected) PASS twice (TRACE_LOST patch bench)

The fault
---------

INIT moved on only once every partition's initial stores were answered, and RUN only once every
agent had finished. An unanswered INIT store kept its partition's INIT from finishing, an
unanswered LL kept its agent's pair open, and five unanswered requests filled the agent's ORT, so
the agent never issued the rest of its operations. Only DRAIN and READBACK had a limit. Such a run
stayed in INIT or RUN with cause none, STUCK 0 and no interrupt until software wrote ABORT.

The run controller now keeps the previous cycle's copy of the ``ort_busy`` bits that it already
registers, and a second down-counter, loaded with DRAIN_LIMIT outside INIT and RUN and whenever the
two copies differ. When DRAIN_LIMIT cycles pass in INIT or RUN with no ORT entry taken or freed,
the run ends in DONE with cause drain time-out, STUCK naming the first busy entry and START blocked
until a core reset. The exact cycle is in the interface description, section Top registers.

The first form of the mend took each link's response valid to the run controller instead. Those
four wires span the die, and on the top's layout they drew the run controller and the register
master west into the channel between agents 0 and 1. Global routing then failed:

.. code-block:: text

   [INFO GRT-9038] Overflow: 1236 tracks on 1219 gcell edges, 1060 edges short of tracks.
   [WARNING GRT-1285] 484 nets must cross the edge of the area from (126.0, 10.3) to (131.7, 108.3) um,
     but at these settings the router counts 430 tracks across it, so the route can't finish.
     Macros there: u_agent0, u_agent1.
   [ERROR GRT-0116] Global routing finished with congestion.

The form that judges the ORT bits adds no wire between blocks. Each form was laid out once, on
the same partition views as the unchanged RTL:

.. list-table:: The top's layout, the flow's own figures
   :header-rows: 1

   * - RTL
     - Placement HPWL
     - Global route, last overflow
     - Detailed route
     - Flow setup slack (budget views)
   * - Release 1.5 (cd25283)
     - 383,449 um
     - 84 tracks
     - 0 violations
     - +2.80 ps
   * - Response valids to the controller (c401acc)
     - 427,668 um
     - 1,236 tracks, stopped
     - not run
     - not run
   * - ORT busy bits compared (d112df9, this release)
     - 395,200 um
     - 3 tracks, no edge short after repair
     - 0 violations
     - +1.19 ps

The testbench
-------------

The faults run ends with the unanswered steps (``tb/README.rst``, Unanswered requests): an INIT store
of agent 9, agent 8's LL and five fetch-adds of agent 5 that the stop never answers, each from a
core reset, and a stop that sends nothing for exactly DRAIN_LIMIT - 1 cycles, which must pass.
The bench derives every change of ``ort_busy`` from the pins and holds the end to the stated cycle
within one ``ahb_hclk`` period. On the RTL before the mend the faults run fails:

.. code-block:: text

   ERROR [167980] run 21 did not end within 20000 cycles, STATUS 00001e0a
   ERROR [167980] no irq after the last ORT change in cycle 148302 (an INIT store of agent 9)
   BENCH FAIL (41 errors)

The steps were first a thirteenth run, which the sign-off command's design check refused ("bench/runs:
13 runs (at most 12)"), so they moved into the faults run. A trial of the whole sign-off then failed
the top's gate-level runs from every start: a netlist started from random or all-ones state drove
request valids before its reset came through, and the bench's record of the last ORT change stuck
at 2^32 - 2. The bench now reads the pins only once a core reset has taken every link down
(4cbdad6), and the gate-level check of the top passed on the trial's netlists before this release
started.

The checker's stream queues are held free of overflow and underflow in every run of the gate-check
build, armed once each queue's reset has been seen asserted. ``make gate-checks-cases`` shows the
overflow check failing on a copy whose streams start with one bank credit too many and the
underflow check failing on a copy whose arbiter may grant an empty queue:

.. code-block:: text

   GATE CHECKS PASS: 12 runs, 720116 edges checked, 16 queues with 11521824 queue edges checked, highest count 4
   GATE CHECKS CASE PASS: overflow check caught it in test=contention
   GATE CHECKS CASE PASS: underflow check caught it in test=contention

Results
-------

.. list-table:: Release 1.5 (027) against release 1.6 (028), sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Top setup slack at SS (base and ECO)
     - +16.9 ps
     - +24.2 ps
   * - Top hold slack (worst of SS, TT and FF)
     - +10.4 ps
     - +11.1 ps
   * - Hierarchy power on the workload at TT
     - 99.01 mW
     - 99.20 mW
   * - Top cells synthesized (own logic), cell area
     - 8,499, 3,575.8 um^2
     - 8,896, 3,754.4 um^2
   * - Top utilization, SLVT share, scan flops
     - 85.5%, 13.5%, 3,390
     - 85.7%, 14.8%, 3,503
   * - Derated skew with common path credit, SS and FF
     - 87.5 ps, 58.6 ps
     - 87.7 ps, 56.8 ps
   * - Flat timing at 473 ps, mesh inputs and outputs
     - 35.2 ps, 95.8 ps
     - 27.6 ps, 77.9 ps
   * - Top coverage, lines and branches
     - 99.2%, 98.6%
     - 99.3%, 98.6%
   * - Sign-off draw caught (all, control): agent, checker, top
     - 30, 20; 30, 18; 29, 20
     - 30, 20; 30, 18; 29, 20
   * - Budget groups short of the release layouts
     - 3 (agent bus and stream outputs, checker run control outputs)
     - 1 (agent stream outputs, -20.1 ps at FF)
   * - Port reference on the base, gap at FF against 10 ps
     - 10.30 ps, fails
     - 7.86 ps, passes

The partitions were laid out again from the same RTL, constraints and flow, and gave release 1.5's
sign-off figures and layout pictures exactly (release 1.5's DEFs were not kept to compare).
The top's extra 397 cells are the controller's copy of the 80 busy bits, their compare and the
32-bit counter with its zero flag. The draws at seeds 1 to 4 were run again at the top on this
commit's RTL and bench: 30 and 17, 30 and 18, 29 and 17, 27 and 20 caught, the counts and the
twelve survivors of release 1.5, each listed in ``tb/README.rst``.

What failed or was not checked
------------------------------

- The first form of the mend (c401acc) failed the top's global routing, as above, and was replaced
  before any sign-off.
- A release run of commit 267b067 started at 16:42 UTC and was stopped during its layouts, once a
  trial of the whole sign-off on the same RTL had shown the gate-level fault of the bench; that
  trial's top passed slack, routing, LVS and mutants on the layout that this release rebuilt with
  the same content.
- ``make port-budgets-cover`` fails on the agent's stream outputs, in both revisions.
- The end-cycle check of the unanswered steps sees a counter one cycle long only when an
  ``ahb_hclk`` edge falls in the extra cycle, and no run answers a READBACK load or a CAS or SC
  with ERROR (``tb/README.rst``, Known gaps).
- The draws at seeds 1 to 4 were not run again at the agent and the checker.
