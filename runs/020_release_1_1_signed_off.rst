Release 1.1 signed off
======================

``make signoff`` ran from a clean clone of commit bc4adb7 from 2026-12-24 00:01 to 03:00 UTC, with an
empty build folder, 8 threads on cores 0 to 13 for the flow, and ``--record``. The commit holds the
port reference fix (run record Port reference after routing) and an empty open list. Every level of
both revisions passes the sign-off command, and every own check passes on both revisions. The
hierarchy reads 96.15 mW on the workload against the 113.0 mW goal. Release 1.1 is signed off at this
commit.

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

The ECO's routed top was proven equal to the frozen RTL with the partitions as black boxes (``make
equivalence-eco``, exit status 0), now the last of the ECO's own checks.

The partitions came out as in the first release 1.1 run (runs 018A and 018B), to the last digit of
every recorded figure, since nothing that they read changed. The top's figures are those of the
development run 019B, and the ECO script again changed no cell:

.. code-block:: text

   ECO base   slow setup     48.7 ps  tns      0.0 ps  hold     31.8 ps  tns      0.0 ps
   ECO base   fast setup    244.7 ps  tns      0.0 ps  hold     10.0 ps  tns      0.0 ps
   [INFO FLW-0146] The routed change meets setup and hold at both corners, so no cell is changed.
   changed       0  0.00% of the base's cells, limit 5%
   pins     moved 73 (73 from east to south), added 0, removed 0

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - aex_agent
     - aex_checker
     - aex_top
     - aex_top_eco
   * - Power on the workload at TT
     - 8.93 mW
     - 52.45 mW
     - 96.15 mW (own logic 7.98 mW)
     - 96.15 mW
   * - Setup slack at SS
     - +20.7 ps
     - +1.7 ps
     - +53.9 ps
     - +53.9 ps
   * - Hold slack
     - +10.9 ps
     - +10.4 ps
     - +9.7 ps
     - +9.7 ps
   * - Clock latency at SS
     - 196.3 ps
     - 239.1 ps
     - 379.3 ps
     - 379.3 ps
   * - Port register skew at SS (limit 45.45 ps)
     -
     -
     - 17.4 ps
     - 17.5 ps
   * - Skew, derated with common path credit, SS / FF (flat)
     -
     -
     - 88.9 / 62.5 ps
     - 88.9 / 62.5 ps
   * - Mesh ports at 473 ps in flat timing, inputs / outputs
     -
     -
     - +88.8 / +65.5 ps
     - +88.8 / +65.5 ps
   * - IR drop, worse rail
     - 0.30%
     - 0.36%
     - 0.95%
     - 0.95%
   * - SLVT share of cells
     - 13.2%
     - 3.4%
     - 17.6%
     - 17.6%
   * - Utilization
     - 53.8%
     - 51.9%
     - 84.9% (partitions and channels)
     - 84.9%
   * - Mutants caught, all / control
     - 100 / 100%
     - 96.7 / 90%
     - 93.3 / 100%
     - 93.3 / 100%

The top's own power fell from 7.99 to 7.98 mW with 2,901 fewer hold buffers; the buffers had little
activity on the workload. Its tables by unit and kind are printed by ``make power-groups`` from the
run's folder, and release 1.0's comparison stands in Power tables of releases 1.0 and 1.1. The top
synthesized to 7,427 cells (7,386 in run 018C), since synthesis reads the flow's constraints with the
mesh ports at 473 ps.

The spread of the top's own registers is 31.0 ps at SS (42.9 ps in run 018C) and the spread over the
hierarchy 41.8 ps, within the specification's 45 ps budget again.

CI trial
--------

- The CI steps ran on a clean clone of commit 22e5692, which differs from bc4adb7 in documents only,
  with an empty home folder on cores 9 to 14 while the release run was building: 9 of 9 steps passed
  in 22 min 29 s.
