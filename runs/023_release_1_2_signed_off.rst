Release 1.2 signed off
======================

``make signoff`` ran from a clean clone of commit d5a6d7e from 2026-12-24 11:35 to 14:30 UTC, with an
empty build folder, 8 threads on cores 0 to 13 for the flow, the sign-off command at version 1.6d, and
``--record``. Every level of both
revisions passes the sign-off command, every own check passes on both revisions, and make stopped at
no rule (its log holds no make error line). Release 1.2 is signed off at commit d5a6d7e. The verdict
lines of the log, in their order:

.. code-block:: text

   SIGNOFF PASS aex_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_checker_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS aex_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   FLOORPLAN CHECK PASS aex_checker
   FLOORPLAN CHECK PASS aex_agent
   FLOORPLAN CHECK PASS aex_top
   FLAT TIMING PASS
   SCAN SHIFT PASS levels 3 chains 78
   RESET SIM PASS levels 3 control outputs 41
   ECO CASES PASS: the comparison failed the moved, cut and pins DEFs
   FLOORPLAN CHECK PASS aex_top
   FLOORPLAN CHECK PASS aex_checker
   FLAT TIMING PASS
   SCAN SHIFT PASS levels 1 chains 54
   SCAN SHIFT PASS levels 1 chains 16
   BENCH (fail expected) PASS levels 1 runs 1
   BENCH (pass expected) PASS levels 1 runs 1
   BENCH (pass expected) PASS levels 1 runs 1

The layouts and figures equal those of run 022 (commit 4ec9a0a), whose two ECO checks could not
start for the make rule fault that d5a6d7e mends; no input of the flow changed between the two
commits; this run's netlists and SPEF files have the same content hashes as run 022's (the flat
timing summary lists them). The checks that run 022 had to run by hand ran inside this make; their
verdicts, with the figures that the log prints above each (in brackets, shortened):

.. code-block:: text

   ECO CHANGES PASS          (aex_top: 0 of 30771 cells changed, 73 pins moved east to south)
   ECO CHANGES PASS          (aex_checker: 0 of 45669 cells changed, no pin moved)
   FLOORPLAN CHECK PASS aex_top      (ECO revision, trace pins on the south edge)
   FLOORPLAN CHECK PASS aex_checker  (fixed checker, 49.5%)

.. list-table:: Release 1.2 against release 1.1 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 1.1 (020)
     - Release 1.2 (023)
   * - Setup slack at SS: agent, checker, fixed checker, top, ECO top
     - +20.7, +1.7, -, +53.9, +53.9 ps
     - +19.5, +16.7, +16.7, +7.2, +7.2 ps
   * - Hold slack, worst of SS, TT and FF: agent, checker, top
     - +10.9, +10.4, +9.7 ps
     - +12.0, +12.1, +10.5 ps
   * - Power on the workload at TT (hierarchy; agent, checker)
     - 96.15 mW; 8.93, 52.45 mW
     - 96.49 mW; 9.05, 52.44 mW
   * - Utilization: agent, checker
     - 53.8%, 51.9%, no spares
     - 53.5%, 49.5%, with spares
   * - Derated skew with common path credit, SS and FF (flat)
     - 88.9, 62.5 ps
     - 91.9, 65.3 ps
   * - Mesh ports at 473 ps in flat timing, inputs and outputs
     - +88.8, +65.5 ps
     - +60.0, +131.2 ps
   * - IR drop, worse rail: agent, checker, top
     - 0.30%, 0.36%, 0.95%
     - 0.23%, 0.41%, 0.95%
   * - SLVT share of cells: agent, checker, top
     - 13.2%, 3.4%, 17.6%
     - 12.2%, 1.9%, 16.1%
   * - Cells changed by the ECO revision
     - none
     - none added, moved or removed at the top or in the checker; six checker spares rewired

Both proofs of the ECO revision ended EQUIVALENT with exit status 0: the routed top against the
frozen RTL, and the fixed checker against the patched RTL. The patch's bench failed on the base RTL
with four errors, as it must, and passed on the patched RTL and the fixed netlist (the three BENCH
lines above).

The top's setup slack fell from +53.9 to +7.2 ps: the worst path runs from agent 3's request data
register to link 3's port register, a crossing that the agent's output budget does not hold (see the
README's open items). Hold at every level sits 10 to 12 ps above zero, the flow's 10 ps margin.

The layout pictures in ``doc/images`` and the figures in ``runs/signoff.csv`` come from this run.
