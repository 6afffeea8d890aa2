Release 1.7: the agent's stream hold budget held at the top
===========================================================

Release 1.7 changes the top's layout flow and the project's own checks. The RTL, the bench, the
constraints and the partitions' layouts are release 1.6's. ``make signoff`` ran from a clean clone
of commit 7f12a80 from 2026-12-26 16:02 UTC (runs 029A to 029E), with an empty build folder, 8
threads on cores 8 to 14 for the flow and the sign-off command at version 1.6d with ``--record``.
Every level of both revisions passes the sign-off command, every own check passes, and make ended
with exit status 0 at 18:16 UTC. The last lines of the run:

.. code-block:: text

   SIGNOFF PASS aex_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_checker_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS aex_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   FLOORPLAN CASES PASS: the check failed the DEF with a trace output register out of its region
   FLAT TIMING PASS
   port_budgets: PORT BUDGETS DONE
   port_budgets_eco: PORT BUDGETS DONE
     hold: the picks' early arrivals at FF differ by -7.86 ps, against the flow's hold margin of 10 ps: covered
   PORT REFERENCE PASS aex_top
   SCAN SHIFT PASS levels 3 chains 78
   RESET SIM PASS levels 3 control outputs 41
   GATE CHECKS PASS: 12 runs, 720116 edges checked, 16 queues with 11521824 queue edges checked, highest count 4
   BENCH rtl (pass expected) PASS levels 1 runs 1
     lost_wrap: caught as expected: lost count 00000013 at the bound, expected ffffffff
   BENCH lost_wrap (fail expected) PASS levels 1 runs 1
   ECO CASES PASS: the comparison failed the moved, cut and pins DEFs
     hold: the picks' early arrivals at FF differ by -2.81 ps, against the flow's hold margin of 10 ps: covered
   PORT REFERENCE PASS aex_top_eco
   BENCH base_rtl (fail expected) PASS levels 1 runs 1
   BENCH patched_rtl (pass expected) PASS levels 1 runs 1
   BENCH eco_netlist (pass expected) PASS levels 1 runs 1
   ECO CHECKS PASS: all 9
   SIGN-OFF SUMMARY
     sign-off command: SIGNOFF PASS at every level
     own checks: all 11 passed

(Lines picked from the log, in its order; the caught lines of the two must-fail benches are cut to
one.)

The report
----------

``make signoff`` of commit 8ed6895, release 1.6's design with later documents, was reported to exit
with status 2 on two machines, and the lines quoted with the report mixed the errors that two must-fail bench
runs print with the failures. The same run here, from a clean clone with the defaults (cores 0 to
7), from 14:58 to 16:57 UTC, gave release 1.6's layouts, pictures and sign-off figures exactly and
SIGNOFF PASS at every level, and failed on one own check, the budget cover check, in both
revisions:

.. code-block:: text

   FAIL budget short: aex_agent stream output: u_agent2/cmp_data[161] takes -20.1 ps at FF, under its budget of 0
   FAIL budget short: aex_agent stream output: u_agent2/cmp_data[161] takes -20.1 ps at FF, under its budget of 0
     lost_wrap: ERROR lost count 00000013 at the bound, expected ffffffff
   BENCH (fail expected) PASS levels 1 runs 1
   ECO CHANGES FAIL aex_top: 1 pins moved that the ECO does not move: trace_valid
     base_rtl: ERROR TRACE_LOST two losses, write in their cycle expected 2 read 0
   BENCH (fail expected) PASS levels 1 runs 1
   make: *** [mk/checks.mk:118: signoff] Error 1

The ``ERROR`` and ``ECO CHANGES FAIL`` lines belong to runs that must fail, and did; only the budget
line was a failure, and no line after it named the step that failed.

The stream hold budget
----------------------

Timed on release 1.6's layouts with the router's extraction (``make port-budgets`` with each level's
flow SPEF standing in for sign-off's), 332 pins of the agents' stream outputs fell short at FF, every
one of them from A1 or A2, the partitions beside the checker: 6 by 25 to 20 ps, 67 by 20 to 15 ps,
168 by 15 to 10 ps and 91 by less. At ``u_agent2/cmp_data[161]``:

.. list-table:: The agent's stream output cmp_data[161] of A2 at FF, release 1.6, router's extraction (ps)
   :header-rows: 1

   * - Figure
     - Value
   * - Outside delay from the pin, plain
     - +0.6
   * - Effective outside delay (budget + flat slack - own slack)
     - -20.8
   * - Flat hold slack of the crossing
     - +31.6
   * - The agent's own hold slack at the pin, against its budget of 0
     - +52.4
   * - The checker's effective outside at ``cmp2_data[161]``, SS, against 233
     - 152.4

Every crossing passes flat timing, and every short pin has at least 59.4 ps of room to the
checker's 233 ps setup budget on the near streams at SS, so delay on the top's side is free to
add. The top's repair saw the crossing with real arcs at both ends and held only the flat slack.

Two trials on release 1.6's partitions (cores 8 to 14, 7 threads):

.. list-table:: Trials of the stream hold budget at the top, the flow's figures
   :header-rows: 1

   * - Trial
     - Views with the stream hold budget
     - Hold buffers at CTS, global route, after routing
     - Flow setup slack (budget views)
     - Least effective outside at FF (router's extraction)
   * - Release 1.6
     - none
     - 3,408, 5,561, 3
     - +1.19 ps
     - -20.8 ps
   * - 1
     - from the floorplan on
     - 3,844, 5,590, not counted
     - -16.66 ps (``u_checker/rb_wdata[1]``)
     - not measured
   * - 2 (this release)
     - detailed routing and the final stage
     - 3,408, 5,561, 542
     - +1.22 ps
     - +1.5 ps

In trial 1 global placement already differed (HPWL 394,613 against 395,200 um), the tree put the
agents' registers at 337 to 360 ps at SS where release 1.6 has 363 to 367 ps, and the register bus
from the hub missed setup by up to 16.7 ps into the checker and 7.3 ps into the register master.
Trial 2's databases are identical to release 1.6's through global routing, and the release run
laid out the same top as trial 2. The top's placement picture shows the 542 buffers in the
completion streams' colour in the channels between A1 and the checker and between the checker and
A2.

Results
-------

.. list-table:: Release 1.6 (028, as rebuilt here) against release 1.7 (029), sign-off's extraction
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Agent stream outputs, least effective outside at FF (budget 0), base / ECO
     - -20.1 / -20.1 ps, short
     - +2.1 / +2.1 ps
   * - Checker near streams, worst effective outside at SS (budget 233)
     - 217.4 ps
     - 226.1 ps
   * - Checker near streams, least effective outside at FF (budget 34)
     - 36.5 ps
     - 55.0 ps
   * - Budget groups covering the release layouts, base and ECO
     - 16 of 17
     - 17 of 17
   * - Top setup and hold slack at sign-off
     - +24.2 ps, +11.1 ps
     - +24.2 ps, +11.1 ps
   * - Flow setup slack in the final report (budget views)
     - +1.19 ps
     - +1.22 ps
   * - Flat timing, worst hold crossing at FF
     - 22.0 ps (A2's stream into the checker)
     - 28.2 ps (``scan_in[6]`` into A0)
   * - Top netlist cells, cell area, utilization
     - 31,226, 3,754.4 um^2, 85.7%
     - 31,767, 3,796.2 um^2, 85.8%
   * - SLVT share of the top's cells
     - 14.8%
     - 14.6%
   * - Hierarchy power on the workload at TT (base, ECO)
     - 99.20, 99.20 mW
     - 99.25, 99.25 mW
   * - Derated skew with common path credit, SS and FF
     - 87.7 ps, 56.8 ps
     - 87.7 ps, 56.8 ps
   * - ECO revision: cells of the base changed, pins moved
     - 0 of 36,716, 73
     - 0 of 37,257, 73
   * - Port reference gap at FF, base and ECO, against 10 ps
     - 7.86 ps, 2.81 ps
     - 7.86 ps, 2.81 ps

The partitions and the fixed checker were laid out again from unchanged inputs and gave the same
DEFs as the run of commit 8ed6895 here, whose pictures and sign-off figures equal release 1.6's.

What failed or was not checked
------------------------------

- Trial 1 missed setup in the flow and was not taken further.
- Both stream groups cover their budgets by less than the margins the budgets were derived with:
  the agent's stream outputs by 2.1 ps at FF (15 ps) and the checker's near streams by 6.9 ps at SS
  (25 ps). The repair works to the flow's 10 ps hold margin against the checker's timing view, and
  the hierarchy on sign-off's extraction reads less.
- Commit aa56918, after this run, makes each ECO case fail for its own reason and prints it; its
  check was run on this release's layouts at aa56918 (below), not in a whole run of that commit.
- The draws at seeds 1 to 4 were not run again; the RTL and the bench are release 1.6's.

ECO cases at aa56918
--------------------

``make eco-changes-cases`` at commit aa56918 on this release's build (18:16 to 18:18 UTC). The
changed make include is an input of the checker's ECO stage, so both ECO stages ran again first and
gave the same final DEFs as the release run, byte for byte. Each case failed for its own reason:

.. code-block:: text

     moved DEF: caught as expected: aex_top: 6.00% of the cells changed
     cut DEF: caught as expected: aex_top: build/eco_cases/cut.def: no complete COMPONENTS section
     pins DEF: caught as expected: aex_top: 1 pins moved that the ECO does not move: trace_valid
   ECO CASES PASS: the comparison failed the moved, cut and pins DEFs, each for its own reason
