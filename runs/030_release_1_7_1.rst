Release 1.7.1: make signoff on 8 cores and 23 GB
==================================================

Release 1.7.1 changes the make includes alone (commit 14bacc1). The RTL, the bench, the
constraints, the layout scripts and the ECO scripts are release 1.7's. ``make signoff`` ran from a
clean clone of commit 14bacc1 with an empty build folder and its defaults (``CPUS`` 0 to 7,
``THREADS`` 8, ``SIGNOFF_JOBS`` 8, ``--record``), with the sign-off command at version 1.6d, from
2026-12-26 22:50 UTC to 2026-12-27 01:44 UTC (runs 030A to 030E). It ran in a cpuset of cores 0 to
7 and a memory group limited to 23 GB with no swap, on a machine of 15 cores and 47 GB. Every
level of both revisions passes the sign-off command, every own check passes, and make ended with
exit status 0. The last lines of the run:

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
   BENCH lost_wrap (fail expected) PASS levels 1 runs 1
   ECO CASES PASS: the comparison failed the moved, cut and pins DEFs, each for its own reason
   FLAT TIMING PASS
     hold: the picks' early arrivals at FF differ by -2.81 ps, against the flow's hold margin of 10 ps: covered
   PORT REFERENCE PASS aex_top_eco
   BENCH base_rtl (fail expected) PASS levels 1 runs 1
   BENCH patched_rtl (pass expected) PASS levels 1 runs 1
   BENCH eco_netlist (pass expected) PASS levels 1 runs 1
   ECO CHECKS PASS: all 9
   SIGN-OFF SUMMARY
     sign-off command: SIGNOFF PASS at every level
     own checks: all 11 passed

(Lines picked from the log, in its order; the ``caught as expected`` lines of the must-fail runs are
left out.)

The report
----------

``make signoff`` of commit 9541e08 was reported to exit with status 2 on a machine of 8 cores
(0 to 7) and 23 GB, with these last lines:

.. code-block:: text

   ECO CHECKS FAIL: flat-timing-eco port-reference-eco
   SIGN-OFF SUMMARY
     sign-off command: not passed at aex_checker_eco aex_top_eco aex_checker_eco aex_top_eco
     own checks: failed: flat-timing port-reference eco-checks flat-timing port-reference eco-checks

Three causes, all in the make includes, were given with it. The run was not repeated here on 8
cores and 23 GB before the change; each cause was read in the make includes at 9541e08.

- The flat timing, port budget and port reference sessions ran under ``taskset -c $(FLAT_CPUS)``
  with ``FLAT_CPUS`` set to 8-10, outside the default ``CPUS`` of 0-7. Only the port budget check
  passed ``CPUS`` in its place, so on a machine without cores 8 to 10 every other session was
  refused and flat timing and port reference failed in both revisions.
- The sign-off command ran on aex_checker, aex_agent and aex_checker_eco side by side, each with 4
  jobs, and then on the two tops side by side. On 23 GB the kernel ended the fixed checker's run,
  and the ECO top then failed its levels check (no run of its own had judged the fixed checker's
  GDS) and its record check (power without the fixed checker's share).
- The summary printed ``${levels:+...}${levels:-...}``, and ``${levels:-...}`` expands to the list
  itself when the list is not empty, so each name came twice. The own checks line had the same
  fault.

The change
----------

- ``FLAT_CPUS`` is ``CPUS`` unless set, and the sign-off command runs under ``taskset -c $(CPUS)``,
  so no step of the run is pinned to cores outside ``CPUS``: the flow, pictures, simulations,
  sign-off command and timing sessions are pinned to them, and the remaining one-thread scripts
  are left to the scheduler.
- The sign-off command judges one level at a time, in the order aex_checker, aex_agent,
  aex_checker_eco, aex_top, aex_top_eco, pinned to ``CPUS`` with ``SIGNOFF_JOBS`` jobs, by default
  the number of cores in ``CPUS`` (8). ``make signoff-function``, ``make signoff-early`` and ``make
  mutant-draws`` run it the same way. The port budget check keeps its six sessions side by side
  (two flat sessions and four partitions alone, three threads each), which the run below measured.
- Each failing level and own check is named once in the summary.

Memory and time
---------------

The resident memory of the run's memory group, sampled every 5 s (the group's ``total_rss``), and
the time of each part, taken from the logs' creation and last change:

.. list-table:: Release 1.7.1 run, cores 0 to 7, limit 23 GB
   :header-rows: 1

   * - Part
     - From, to (UTC)
     - Time
     - Most resident
   * - Layouts of both revisions, views, pictures
     - 22:50, 23:04
     - 14 min
     - 2.6 GB
   * - Sign-off command, aex_checker
     - 23:04, 23:24
     - 20 min
     - 14.0 GB
   * - Sign-off command, aex_agent
     - 23:24, 23:41
     - 17 min
     - 11.0 GB
   * - Sign-off command, aex_checker_eco
     - 23:41, 23:59
     - 18 min
     - 14.1 GB
   * - Sign-off command, aex_top
     - 23:59, 00:44
     - 45 min
     - 15.4 GB
   * - Sign-off command, aex_top_eco
     - 00:44, 01:32
     - 48 min
     - 14.0 GB
   * - Own checks of both revisions
     - 01:32, 01:44
     - 12 min
     - 4.6 GB (the port budget sessions: 4.1 GB)

The group's usage, which counts the page cache as well, reached the 23 GB limit 864,241 times, and
each time the kernel reclaimed cache; its out-of-memory killer ended no process. The layouts took
14 minutes because the flow's stages ran quickly here, not from any saved result: the build folder
was empty.

From 22:48 to 23:38 a second run of the sign-off command shared the machine, on cores 8 to 14 in
a group of its own: aex_top_eco of release 1.7's build with 8 jobs, to measure one top's run. It
held at most 13.0 GB resident. It failed the levels and record checks, since the fixed checker's
GDS in that build was written again at 18:17, after its sign-off run at 16:56, when the ECO cases
were run at aa56918. The first three sign-off runs above shared memory bandwidth with it, so their
times are longer than alone.

Results
-------

- The final DEF and netlist of aex_checker, aex_agent, aex_top, aex_checker_eco and aex_top_eco are
  byte-identical to release 1.7's run (029).
- The sign-off command wrote the same figures to ``runs/signoff.csv`` as release 1.7's run, and the
  five layout pictures were redrawn byte-identical, so neither changed in the repository.
- The port budget and port reference summaries of both revisions are identical to release 1.7's:
  the agent's stream outputs cover their budget of 0 at FF with +2.1 ps, the checker's near streams
  take 226.1 ps of their 233 ps at SS, and the port reference gap at FF is 7.86 ps on the base and
  2.81 ps on the ECO revision. The flat timing summaries differ only in their header (the commit
  and the dates of their inputs); sign-off's SPEF files differ only in their ``*DATE`` line.

CI
--

``.ci/run`` on a clean clone of 14bacc1 with an empty HOME, in the same cpuset and a memory group
of 23 GB, from 01:54 to 02:15 UTC: 12 of 12 steps passed, exit status 0, at most 4.3 GB resident.
``make signoff-function``, which now judges one level at a time, took 744 s (525 s with three levels
side by side in the trial of 9541e08 on 14 cores). On the second machine the same trial of commit
507d6e9 (documents alone changed since 14bacc1), from 05:49 to 06:09 UTC, passed 12 of 12 steps
with exit status 0 in 20 min, at most 4.6 GB resident; ``make signoff-function`` took 710 s.

Repeat on a second machine
--------------------------

The machine of the run above was replaced by another of the same kind (15 cores, 47 GB), which
started with no build folder. ``make signoff`` ran there from a clean clone of commit c110897,
whose make includes are those of 14bacc1 (the commits after it change documents alone), with an
empty build folder and the same defaults, in a cpuset of cores 0 to 7 and a memory group of 23 GB,
from 2026-12-27 02:44 to 05:37 UTC (runs 031A to 031E). make ended with exit status 0 and the same
lines as above, ending with:

.. code-block:: text

   SIGNOFF PASS aex_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_checker_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS aex_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   ...
   ECO CHECKS PASS: all 9
   SIGN-OFF SUMMARY
     sign-off command: SIGNOFF PASS at every level
     own checks: all 11 passed

.. list-table:: Repeat of release 1.7.1, cores 0 to 7, limit 23 GB, resident memory sampled every 10 s
   :header-rows: 1

   * - Part
     - From, to (UTC)
     - Time
     - Most resident
   * - Layouts of both revisions, views, pictures
     - 02:44, 02:57
     - 13 min
     - 2.8 GB
   * - Sign-off command, aex_checker
     - 02:57, 03:16
     - 19 min
     - 14.9 GB
   * - Sign-off command, aex_agent
     - 03:16, 03:32
     - 16 min
     - 11.3 GB
   * - Sign-off command, aex_checker_eco
     - 03:32, 03:51
     - 19 min
     - 15.3 GB
   * - Sign-off command, aex_top
     - 03:51, 04:40
     - 49 min
     - 13.6 GB
   * - Sign-off command, aex_top_eco
     - 04:40, 05:26
     - 46 min
     - 14.5 GB
   * - Own checks of both revisions
     - 05:26, 05:37
     - 12 min
     - 4.1 GB

The group's usage, page cache included, reached 22.8 GB at most and never its limit; no process
was ended for memory. The sign-off command wrote the same figures to ``runs/signoff.csv``, the five
layout pictures were redrawn byte-identical, and the port budget and port reference figures are
those above (+2.1 ps on the agent's stream outputs at FF, 226.1 ps of 233 ps on the checker's near
streams at SS, 7.86 ps and 2.81 ps at FF). The final DEFs were not compared with the first run's,
whose build folder went with its machine. The mutant draws below shared the machine on cores 8 to
14 from 02:44 to 03:41.

Mutant draws
------------

``make mutant-draws CPUS=8-14`` in a checkout of commit c110897 (the make includes of 14bacc1)
ran on a second machine of the same kind on 2026-12-27, from 02:44 to 03:41 UTC, in a cpuset of
cores 8 to 14 and a memory group of 20 GB, beside the repeat of the release run on cores 0
to 7. It ran the sign-off command's mutants check at seeds 1 to 4 on aex_agent, aex_checker and
aex_top, one level at a time with 7 jobs, in 56 min, with at most 4.1 GB resident. Every draw
passes its bars, and the survivors are the 40 that the testbench description lists under Draws
at seeds 1 to 4, by level, seed and number, as at commit c0bf542:

.. code-block:: text

   aex_agent seed 1: PASS all 29/30 (1 others proved equivalent); control 18/20 (0 others proved equivalent); 3 survivors
   aex_agent seed 2: PASS all 28/30 (0 others proved equivalent); control 19/20 (0 others proved equivalent); 3 survivors
   aex_agent seed 3: PASS all 29/30 (0 others proved equivalent, 1 set aside); control 20/20 (0 others proved equivalent); 1 survivors
   aex_agent seed 4: PASS all 27/30 (2 others proved equivalent, 1 set aside); control 18/20 (0 others proved equivalent); 5 survivors
   aex_checker seed 1: PASS all 28/30 (0 others proved equivalent); control 18/20 (1 others proved equivalent); 4 survivors
   aex_checker seed 2: PASS all 26/30 (1 others proved equivalent, 2 set aside); control 19/20 (3 others proved equivalent); 5 survivors
   aex_checker seed 3: PASS all 30/30 (0 others proved equivalent); control 20/20 (4 others proved equivalent); 0 survivors
   aex_checker seed 4: PASS all 26/30 (1 others proved equivalent, 2 set aside); control 17/20 (1 others proved equivalent); 7 survivors
   aex_top seed 1: PASS all 30/30 (0 others proved equivalent); control 17/20 (1 others proved equivalent); 3 survivors
   aex_top seed 2: PASS all 30/30 (1 others proved equivalent); control 18/20 (1 others proved equivalent); 2 survivors
   aex_top seed 3: PASS all 29/30 (2 others proved equivalent, 1 set aside); control 17/20 (2 others proved equivalent); 4 survivors
   aex_top seed 4: PASS all 27/30 (1 others proved equivalent); control 20/20 (0 others proved equivalent, 1 set aside); 3 survivors
   MUTANT DRAWS READ: 12 draws

The port reference row
----------------------

The pending ``port_reference`` row, whose reason starts with ``tool:``, was tried again on the
second machine: a session of the layout tool at the version that ``tools/README.rst`` lists still
has none of OpenSTA's inner commands (``::sta::set_input_delay_cmd`` is missing), so the sign-off
command's constraint procedures there still take the path for such tools and hold both corners
in one session. The row stays, and ``make port-reference`` passed in the repeat run with the gaps above. The
partition timing views were read again against the sign-off command's notes on closing: each
corner's view is written in a session of its own, from constraints without ``set_driving_cell``,
as before.

What was not checked
--------------------

- Neither run was made on a machine of 8 cores: a cpuset of cores 0 to 7 and a memory group of
  23 GB stood in for one. The memory group counts the page cache, so a machine of 23 GB with its own
  system running holds somewhat less for the run.
- The make include changes have no test of their own; the requirements keep tests of the build
  scripts out of scope.
