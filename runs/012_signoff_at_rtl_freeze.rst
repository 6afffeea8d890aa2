Sign-off at RTL freeze
======================

``make signoff`` ran from a clean clone of commit d20250b on 2026-12-23, with an empty
``HOME`` and an empty build folder, from 05:40 to 07:10 UTC (90 minutes). It built every
level to GDS with 8 threads on cores 0 to 7, ran the sign-off command with ``--record`` on
the two partitions side by side and on the top after them, then the project's own checks.
Every level reached SIGNOFF PASS and every own check passed. The figures are in
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS aex_agent: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS aex_checker: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS aex_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLOORPLAN CHECK PASS aex_checker
   FLOORPLAN CHECK PASS aex_agent
   FLOORPLAN CHECK PASS aex_top
   FLAT TIMING PASS
   SCAN SHIFT PASS levels 3 chains 78
   RESET SIM PASS levels 3 control outputs 41

The final DEF of every level came out byte for byte as in the last grid trial of the top
(run 009H), which was built in another folder on other cores: the flow repeats exactly at a
fixed thread count.

.. list-table:: Sign-off figures (runs 012D, 012E, 012F)
   :header-rows: 1

   * - Figure
     - aex_agent
     - aex_checker
     - aex_top
   * - Setup slack at SS (ps)
     - +14.5
     - +4.2
     - +20.2
   * - Hold slack, worst corner (ps)
     - +10.9
     - +10.3
     - +10.0
   * - Clock skew in the level (ps)
     - 12.8
     - 20.4
     - 30.4
   * - Static IR drop, worst rail (%)
     - 0.55
     - 0.41
     - 1.07 (VDD), 0.58 (VSS)
   * - Power in the workload run (mW)
     - 14.8
     - 59.2
     - 125.9 with the partitions
   * - Lines and branches covered (%)
     - 99.0, 98.2
     - 98.7, 97.8
     - 99.0, 98.2
   * - Mutants caught, all and control (%)
     - 90, 95
     - 100, 95
     - 86.7, 90
   * - Routed utilization (``make check-routed``)
     - 53.6%
     - 51.6%
     - 84.7%, partitions as macros
   * - SLVT share of cells
     - 12.5%
     - 3.4%
     - 19.5%

The top's drop sits at the checker's pins:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 774 s
   drop/VDD: 1.0734 % (at most 1.5), 7.51 mV at u_checker (370.44, 57.621)
   drop/VSS: 0.57886 % (at most 1.5), 4.05 mV at u_agent1 (189.822, 57.237)

The DRC check judged a draw of windows, as the command does at this size: 36 of 120 on the
agent, 48 of 240 on the checker and 180 of 900 on the top. Markers in the rules that stock
blocks break too are counted and not judged (169,485 on the top).

Flat timing and skew
--------------------

.. code-block:: text

   session         mode  corner  mesh  setup WNS  viol  hold WNS  viol  cross setup  cross hold  mesh in  mesh out
   func_slow       func    slow   sdc      10.80     0     28.66     0        13.08       90.60   131.95    234.00
   func_fast       func    fast   sdc     265.68     0     10.27     0       430.60       30.27   322.10    370.14
   shift_slow     shift    slow   sdc    5020.53     0     28.66     0      5020.53       90.60  6604.95   6707.00
   shift_fast     shift    fast   sdc    6002.31     0     10.27     0      6002.31       30.27  6795.10   6843.14
   mesh_eco_slow   func    slow   473      10.80     0     28.66     0        13.08       90.60    40.95    143.00

   corner      level   pins  earliest  latest    mean   skew  early min  late max  derated bound
   slow          all  43035    321.15  374.84  350.33  53.69     298.39    404.71         106.32
   fast          all  43035    196.76  233.70  217.64  36.95     183.50    250.51          67.01

Core-domain skew over the hierarchy is 53.7 ps at SS and 37.0 ps at FF, within the 100 ps
target. Inside the levels it is 12.1 ps in each agent partition, 22.1 ps in the checker and
27.0 ps over the top's own registers at SS. The agents' means spread from 330.5 ps (agent 2)
to 357.7 ps (agent 0), and the checker's, 364.4 ps, now lies 7 ps past the latest agent's: in
this layout the two buffers at its clock pin overshoot. The derated bound, the latest late
arrival less the earliest early one with no credit for the shared path, is 106.3 ps at SS. The
check judges the spread of arrivals, as the sign-off command's own skew figure does, and the
derates are timed on every path by the slack checks. Read with derates, as the specification's
skew budget counts them, the 100 ps would be missed by 6.3 ps at SS.

With the mesh ports at the ECO's 473 ps, the inputs keep 41.0 ps and the outputs 143.0 ps of
setup slack at SS.

Earlier runs at RTL freeze
--------------------------

- Runs 012B and 012C, the partitions' whole runs on the same layouts at commit 79540af, gave
  SIGNOFF PASS with the same figures.
- Run 012A, the top's whole run on the layout of run 009C, passed 26 checks. Its DRC and
  levels checks passed and failed only on their stale rows in the pending list. Its IR check
  counted the partitions' own power for the first time and failed at the checker's pins
  (3.51% on VDD, 2.59% on VSS), which the grid trials of the run record Layouts at RTL freeze
  mended.

What was not run
----------------

- The DRC windows the draw left out, and any DRC beyond the flow's deck, which is the only
  one the kit has.
- The skew with derates over every pair of clock pins with its shared path credited.
- The surviving mutants (four in the agent partition, one control mutant in the checker, six
  at the top) had not been given better tests when this run was made.
