Release 1.5: a bench that catches its survivors
===============================================

Release 1.5 keeps release 1.4's RTL, constraints and layouts and works on the bench. ``make signoff``
ran from a clean clone of commit c0bf542 from 2026-12-25 06:33 UTC (runs 027A to 027E), with an
empty build folder, 8 threads on cores 0 to 13 for the flow and the sign-off command at version
1.6d with ``--record``. Every level of both revisions passes the sign-off command. Every level's final DEF has the same
content as release 1.4's (run 026), so the layouts, the layout pictures and every physical figure are
release 1.4's. make ended with an error from the two own checks that release 1.4 already listed as
failing, now on sign-off's extraction: the budget cover check (three groups in each revision, six in
release 1.4) and the port reference check on the base (10.30 ps against the 10 ps margin; 10.56 ps
in release 1.4). The run ended at 09:32 UTC.

.. code-block:: text

   SIGNOFF PASS aex_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_checker_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS aex_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   FLOORPLAN CHECK PASS aex_checker, aex_agent, aex_top
   FLOORPLAN CASES PASS: the check failed the DEF with a trace output register out of its region
   FLAT TIMING PASS
   FAIL budget short: aex_agent bus output: u_agent0/rb_rdata[9] takes 581.8 ps at SS, over its budget of 575
   FAIL budget short: aex_agent stream output: u_agent2/cmp_data[161] takes -19.9 ps at FF, under its budget of 0
   FAIL budget short: aex_checker control output: u_checker/clear_done takes 356.9 ps at SS, over its budget of 352
   (the ECO revision: the same three, the last at 357.1 ps)
   FAIL the flow's hold margin of 10 ps does not cover +10.30 ps
   PORT REFERENCE FAIL aex_top
   SCAN SHIFT PASS levels 3 chains 78
   RESET SIM PASS levels 3 control outputs 41
   GATE CHECKS PASS: 12 runs, 666270 edges checked
   GATE CHECKS CASE PASS (pending, loss, read_gate): caught by all twelve runs each
   BENCH (pass expected) PASS levels 1 runs 1        (trace filter bench, RTL)
   BENCH (fail expected) PASS levels 1 runs 1        (trace filter bench, count that wraps)
   ECO CHANGES PASS (aex_top: 0 of 35489 cells changed, 73 pins moved; aex_checker: 0 of 45668)
   ECO CASES PASS: the comparison failed the moved, cut and pins DEFs
   FLOORPLAN CHECK PASS aex_top, aex_checker (ECO)
   FLAT TIMING PASS (ECO)
   PORT REFERENCE PASS aex_top_eco
   SCAN SHIFT PASS levels 1 chains 54; levels 1 chains 16 (ECO)
   Verdict: EQUIVALENT (exit 0), twice (ECO top against the RTL, fixed checker against the patched RTL)
   BENCH (fail expected) PASS; BENCH (pass expected) PASS twice (TRACE_LOST patch bench)

A first run of the same commit, started at 06:07 UTC, built every level of both revisions by 06:24
and then stopped at the hand-off copy of the top's database: the device had no space left. The
machine's cache held the build folders of releases 1.0 to 1.4 and their trials (about 120 GB), and
the mutant draws and gate-level benches that ran beside the release filled the rest. The old
folders were removed and the release was started again from a fresh clone with an empty build folder.

Mutant draws at seeds 1 to 4
----------------------------

The sign-off command's mutants check draws 30 mutants over all modules and 20 in control logic at
each level; ``--seed`` gives another draw, which the bars don't judge. ``make mutant-draws`` ran the
draws at seeds 1 to 4 at each level, first on the bench of release 1.4 (commit 40cd9e8, started
04:34 UTC) and again on release 1.5's bench (commit c0bf542). The draws come from the RTL alone, so
both benches face the same mutants. Caught counts, all modules then control logic:

.. list-table:: Caught of 30 (all) and of 20 (control), release 1.4's bench / release 1.5's bench
   :header-rows: 1

   * - Level
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - aex_agent
     - 28, 16 / 29, 18
     - 26, 19 / 28, 19
     - 29, 19 / 29, 20
     - 26, 16 / 27, 18
   * - aex_checker
     - 28, 17 / 28, 18
     - 26, 18 / 26, 19
     - 28, 19 / 30, 20
     - 25, 16 / 26, 17
   * - aex_top
     - 28, 16 / 30, 17
     - 23, 16 / 30, 18
     - 27, 14 / 29, 17
     - 24, 18 / 27, 20

Release 1.4's bench left 78 survivors over the twelve draws (21 at the agent, 23 at the checker,
34 at the top), and three draws fell under the bar of 26 of 30 (the checker at seed 4 and the top at
seeds 2 and 4). On release 1.5's bench every draw passes the bars, and 40 survivors are left (12 at the agent,
16 at the checker, 12 at the top): the new steps catch 38. ``tb/README.rst`` (Mutants the bench does not catch, Draws at seeds 1
to 4) gives each survivor left, by level, seed and number, with its reason.

Each survivor was worked out by simulating it in its draw's mutant bench. Of the survivors left, most
are equivalent by reasoning (a register that is rewritten before use, a term implied by another, a
gate that only clocks registers which reload their own value); the sign-off command's proof did not
settle them within its time limit and no proof of the project's own was run. Five are long counters
(sequence bit 20 of an agent, CAS_SUCCESS bit 28, the version's bit 19, RING_LOST bit 18, lock ring
data bit 18), with the cycles each needs, and five change only how soon a partition or the checker
reports drained or CLEAR done, which the run controller's 8-cycle hold masks (by reasoning). Three, the early ``clear_done`` and one trace kind
reset value, are left open by the specification. Three are reachable and have no test yet (misses):
the checker's ring 0 losses during a ring read after a drain time-out (seed 4, 2 and 104) and a load
value with bit 50 set in the agent's response buffer entry 0 while stage 1 stalls (agent seed 4, 31).

The sign-off draw
-----------------

.. list-table:: The sign-off draw (seed 0), caught of 30 and of 20
   :header-rows: 1

   * - Level
     - Release 1.4 (026, a2e2cdc)
     - Release 1.5 (027, c0bf542)
   * - aex_agent
     - 30, 19 (stamp counter from 128)
     - 30, 20
   * - aex_checker
     - 29, 18 (lock ring slot bit 4; two gate enables)
     - 30, 18 (two gate enables)
   * - aex_top
     - 29, 20 (TRACE_LOST wraps)
     - 29, 20 (TRACE_LOST wraps)

The lock ring survivor was reachable. Its mutant holds bit 4 of the entry that the second bank's
success writes into ring 0's second queue slot, which happens whenever both banks of the ring
retire a successful CAS or SC in one cycle. Bit 4 of an entry is bit 4 of the written value's
sequence, and the lock ring runs of ``operations`` gave each agent 16 or 12 operations, so no
sequence passed 15: a probe bound into the ring counted 12 such writes in ``operations``, none with
bit 4 set. The bench also read back only the last six entries of each ring. The new step gives every
agent forty CAS and SC on sixteen words of banks 0 and 1, and the check reads back every entry the run
wrote, each matched to one success; the mutant then fails three entries ("lock ring 0 entry 16 back
reads word 29 agent 3 sequence 12, no such success or one read twice").

The stamp survivor is caught by holding every stamp to the counter's origin. The interface
description said that a retirement's stamp is taken in cycle 0; the RTL's response input register
takes the counter of the cycle before, together with the response, and the description now says so.
The two gate survivors and the TRACE_LOST survivor show at no port, and the sign-off bench may judge
ports alone: a backdoor preload of the lost-event count through a hierarchical reference failed the
sign-off command's design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 12 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/aex_tb.sv:168 dut.u_trace_filter

The project's own checks catch the three: ``make gate-checks`` (the gates' enables held to the
specification's section Clock gating at every edge of every run, 666,270 edges in the release run) and ``make
trace-filter-bench`` (the count preloaded on the trace filter alone). Each is seen to fail on an RTL
copy with the mutant's change (``make gate-checks-cases``, the failing half of ``make
trace-filter-bench``).

Bench changes by kind
---------------------

Every run keeps its plusargs, and no run, step, assertion, monitor check, scoreboard compare or
tolerance was removed or loosened. Two checks became stricter: the slow-fabric LL check now asks
every agent, not the sum of all agents, for an LL issued beside other words, and the lock ring check
reads every entry instead of the last six and matches each once instead of to any success.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Changes
   * - ``tb/aex_tb.sv``
     - New steps inside existing runs: operations 5 (lock ring 0 with sequences past 16, read-only
       register writes, ring heads after back-to-back runs, the CAS table held for the last agent of
       each partition and for agents 2, 7, 8 and 14 with refused configuration writes, banks 0 and 3
       feeding one lock ring each); contention 4 (two streams on bank 3, stream 3's bank 2 queue
       full, shares of banks 1 and 2); faults 6 (CAS_ERRORS past bit 10, a forced table value, three
       counted drops, bit 39 flipped loads, two-bank checker trace losses, every word read back wrong
       with jittered responses, wrong tags on links 1 and 3, FAIL on fetch-add); review 1 (abort
       with empty slots); stress 1 (grant rotation at 52 and 51 cycles a credit); core_reset 1 (ring
       heads after the reset in DONE). New checks: the stamp origin's edge D noted by a rising-edge
       process; RING_LOST, RETIRED, DROPPED, STATUS_ERRORS and CAS_ERRORS compared in the new steps;
       the round-robin grant order.
   * - ``tb/aex_tb_trace_monitor.sv``
     - New check: every retirement and issue stamp against the partition's cycle counter from the
       core reset's release.
   * - ``tb/aex_tb_scoreboard.sv``
     - New checks: LLs beside other words counted per agent; the round-robin grant order of each
       link while a step asks for it; CAS compare values watched for a forced table value.
   * - ``tb/aex_tb_fabric.sv``
     - New settings, off unless a step sets them: bits flipped in one agent's load responses, FAIL
       on one agent's fetch-add, up to eight cycles of random response delay.
   * - ``tb/gates/aex_gate_checks.sv``
     - New: assertions on the checker's bank, macro and loss counter gate enables, bound into the
       checker by ``make gate-checks`` only.
   * - ``tb/filter/aex_trace_filter_lost_tb.sv``
     - New: the trace filter's lost-event count at its bound.

All twelve runs together took 18.4 to 19.1 CPU seconds on release 1.4's bench and 21.9 to 25.5 on release 1.5's,
in two paired measurements of the twelve runs on one core of the loaded machine (the bench's limit is
40 seconds).

Flat timing against sign-off
----------------------------

Release 1.4's flat timing read +2.96 ps at SS on the top's trace selector path from
``event_valid_q[3]`` to ``trace_valid_q``, where the top's sign-off read +42.9 ps on the same path and
+16.9 ps as its worst. The two reports agree stage by stage on everything but the wires:

.. list-table:: The path at SS, func, release 1.4 layouts (ps)
   :header-rows: 1

   * - Stage
     - Flat timing (release 1.4)
     - Sign-off
   * - Launch clock at ``event_valid_q[3]``
     - 430.23
     - 441.9
   * - Data path, clock to D
     - 806.37
     - 765.0
   * - Capture clock at ``trace_valid_q``, after the 909 ps edge
     - 370.43
     - 380.3
   * - Uncertainty, common path credit, library setup
     - -27.00, +23.21, -36.09
     - -27.0, +23.9, -36.4
   * - Slack
     - +2.96
     - +42.9
   * - The top's parasitics
     - the router's extraction, 95.3 pF on the top's nets
     - sign-off's extraction with the same rules file, 87.9 pF

Clock source latency, propagated clocks, the 5% derates, uncertainty and the setup time match. The
router's extraction of the same DEF with the same rules file gives the nets 8 to 10% more
capacitance (more ground, less coupling) at every level, and every stage of the path carries more
load (a buffer drives 12.13 fF against 9.60 fF). The rules file is written for sign-off's extractor,
and sign-off's extraction is the one the requirements hold the design to, so sign-off's figure is
the right one and flat timing's analysis was wrong. Flat timing now reads each level's sign-off SPEF
at SS and FF (commit 84c1b13). On the release 1.4 layouts its SS func session then read the trace path
at +42.67 ps, the top's worst path at +16.55 ps (sign-off +16.93) and a setup WNS of 16.46 ps, on the
checker's macro path (sign-off +16.51); the worst crossing moved from +62.28 to +80.88 ps. No fault
of the sign-off command was found.

The port budget and port reference checks read the router's extraction in the same way; since commit
c0bf542 they read sign-off's. On the release 1.4 layouts the budget groups short fell from six to
three in each revision (agent bus outputs 597.8 to 581.8 ps against 575, agent stream outputs -20.5
to -19.9 ps at FF against 0, checker run-control outputs 365.7 to 356.9 ps against 352; far streams
and stream credits now covered), and the base's port reference picks stand 10.30 ps apart at FF
instead of 10.56 (margin 10 ps; the ECO revision -0.13 ps). Commit 84c1b13 alone had left the budget
sessions without the SPEF they now read; that was found by reading the targets before the release,
and c0bf542 gives them the copy step that flat timing uses.

Release figures (runs 027A to 027E)
-----------------------------------

The sign-off figures are release 1.4's, as the layouts are: setup slack at SS +27.4 ps (agent),
+16.5 ps (checker and fixed checker), +16.9 ps (top and ECO top); hold +10.7, +12.1 and +10.4 ps;
power on the workload 99.01 mW for the hierarchy (agent 9.48, checker 51.96 mW); IR drop 0.94% at the
top. What changed:

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.4 (026, a2e2cdc)
     - Release 1.5 (027, c0bf542)
   * - Lines and branches covered: agent, checker, fixed checker, top, ECO top
     - 99.3/98.6, 98.7/97.8, 99.2/98.6, 99.1/98.4, 99.0/98.3%
     - 99.3/98.6, 99.2/98.5, 99.2/98.6, 99.2/98.6, 99.2/98.6%
   * - Sign-off draw caught (all, control): agent, checker, fixed checker, top, ECO top
     - 30/19, 29/18, 29/18, 29/20, 29/20
     - 30/20, 30/18, 30/18, 29/20, 29/20
   * - Flat timing at SS: setup WNS, worst setup crossing
     - +2.96 ps (the trace selector path), +62.28 ps
     - +16.46 ps (the checker's macro path), +80.88 ps
   * - Derated skew with common path credit, SS and FF
     - 85.9, 55.2 ps
     - 87.5, 58.6 ps (limit 100 ps)
   * - Budget groups short, base and ECO
     - six in each
     - three in each
   * - Port reference gap at FF, base and ECO
     - 10.56, -0.73 ps
     - 10.30, -0.13 ps
   * - Mesh at 473 ps in flat timing: inputs, outputs
     - +35.2, +95.8 ps
     - +36.97, +96.29 ps

The sign-off bench's sustained rate (3.064 per cycle) and bank-update bound (8 cycles) keep their runs
and values, and the workload run is unchanged. The checks of the TRACE_LOST fix, the ECO's changes,
scan shift and reset simulation give release 1.4's results. A trial of ``.ci/run`` on a clean clone of
c0bf542 with an empty HOME passed its 12 steps (3,522 s, beside the release run).

What failed on the way
----------------------

- The first release run stopped on a full device (above).
- Built in the simulator's compiled mode, the bench read every stamp one edge late: the pin is
  released at the falling edge's instant, where the bench's edge count moves, so the edge D computed
  at the release came out one apart between simulators. A rising-edge process now notes D (commit
  27b4055).
- The gate checks' failing cases were first judged unread: an assertion stops its run before the
  summary line. The verdict now counts a run stopped by a gate check as caught.
- Merging the three sets of new steps left one call to a task that the top's steps had renamed; the
  bench did not build until it was removed (commit ca645d8). No run was made on that state.
- The first port budget change failed in all four partition sessions ("unsupported object type
  Port") and was mended before it was merged.
- A probe of the faults run with ``+seed=3``, not one of the twelve, fails on release 1.4's bench
  (a gap bit with the top's TRACE_LOST at 0) and passes on release 1.5's, whose steps change the
  random sequence; it is listed in ``tb/README.rst`` as not worked out.
