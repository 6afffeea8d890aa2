Release 1.2 run
===============

``make signoff`` ran from a clean clone of commit 4ec9a0a from 2026-12-24 06:12 to 09:37 UTC, with an
empty build folder, 8 threads on cores 0 to 13 for the flow, and ``--record``. Every level of both
revisions passes the sign-off command, and the hierarchy reads 96.49 mW on the workload against the
113.0 mW goal. The run itself ended with exit status 2, because two of the ECO revision's own checks
could not start: their make rules named the fixed checker's stamp through a variable defined further
down ``mk/eco.mk``, which make had not yet read, and stopped.

.. code-block:: text

   SIGNOFF PASS aex_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_checker_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS aex_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   FLOORPLAN CHECK PASS aex_checker
   FLOORPLAN CHECK PASS aex_agent
   FLOORPLAN CHECK PASS aex_top
   FLAT TIMING PASS
   SCAN SHIFT PASS levels 3 chains 78
   RESET SIM PASS levels 3 control outputs 41
   make[2]: *** No rule to make target '/eco.done', needed by 'eco-changes'.  Stop.
   ECO CASES PASS: the comparison failed the moved, cut and pins DEFs
   make[2]: *** No rule to make target '/eco.done', needed by 'check-routed-eco'.  Stop.
   FLAT TIMING PASS
   SCAN SHIFT PASS levels 1 chains 54
   SCAN SHIFT PASS levels 1 chains 16
   BENCH (fail expected) PASS levels 1 runs 1
   BENCH (pass expected) PASS levels 1 runs 1
   BENCH (pass expected) PASS levels 1 runs 1

Both proofs of the ECO revision passed (the routed top against the frozen RTL and the fixed checker
against the patched RTL, exit status 0). The commit that carries this record names the stamp by its path.
The two checks were then run by hand, with the same scripts and arguments, on the release run's build:

.. code-block:: text

   ECO CHANGES PASS          (aex_top: 73 pins moved east to south, no cell changed)
   ECO CHANGES PASS          (aex_checker: no cell or pin changed)
   FLOORPLAN CHECK PASS aex_top      (ECO revision, trace pins on the south edge)
   FLOORPLAN CHECK PASS aex_checker  (fixed checker, 49.5%)

So every check passed on the layouts of commit 4ec9a0a, but not within one ``make signoff``, and
release 1.2 is not signed off by this run. The next ``make signoff`` on the commit with the rule fixed
decides it. The layouts and figures equal run 021's, since no input of the flow changed between the
two commits.

.. list-table:: Release 1.2 run against release 1.1 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 1.1 (020)
     - Release 1.2 run (022)
   * - Setup slack at SS: agent, checker, top, ECO top
     - +20.7, +1.7, +53.9, +53.9 ps
     - +19.5, +16.7, +7.2, +7.2 ps
   * - Hold slack: agent, checker, top
     - +10.9, +10.4, +9.7 ps
     - +12.0, +12.1, +10.5 ps
   * - Power on the workload at TT (hierarchy; agent, checker)
     - 96.15 mW; 8.93, 52.45 mW
     - 96.49 mW; 9.05, 52.44 mW
   * - Utilization: agent, checker
     - 53.8%, 51.9%, no spares
     - 53.5%, 49.5%, with spares
   * - Derated skew with common path credit, SS and FF
     - 88.9, 62.5 ps
     - 91.9, 65.3 ps
   * - Cells changed by the ECO revision
     - none
     - none at the top or in the checker; six spares rewired
