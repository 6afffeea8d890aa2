Release after the INIT fix
==========================

The bench's new stress case, with one request credit in 51 cycles, found an agent partition
reporting ``init_done`` while its last INIT stores still waited in the agents' request slots
(commit b23e9f4 fixed it; see the specification's RTL freeze section). The agent partition's RTL
changed, so ``make signoff`` ran again from a clean clone, of commit fb74f24, on 2026-12-23 from
07:27 to 08:42 UTC (75 minutes), with an empty ``HOME`` and build folder, 8 threads on cores 0
to 7 for the flow, and ``--record``. Every level reached SIGNOFF PASS and every own check
passed. These are the figures that the README and the specification give.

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

.. list-table:: Sign-off figures (runs 013A, 013B, 013C)
   :header-rows: 1

   * - Figure
     - aex_agent
     - aex_checker
     - aex_top
   * - Setup slack at SS (ps)
     - +8.0
     - +4.2
     - +35.8
   * - Hold slack, worst corner (ps)
     - +9.9
     - +10.3
     - +9.9
   * - Clock skew in the level (ps)
     - 8.8
     - 20.4
     - 46.1
   * - Static IR drop, worst rail (%)
     - 0.27
     - 0.41
     - 1.07 (VDD), 0.58 (VSS)
   * - Power in the workload run (mW)
     - 14.8
     - 59.2
     - 126.1 with the partitions
   * - Lines and branches covered (%)
     - 99.3, 98.5
     - 98.7, 97.8
     - 99.1, 98.4
   * - Mutants caught, all and control (%)
     - 100, 95
     - 100, 95
     - 90, 100
   * - Routed utilization (``make check-routed``)
     - 53.3%
     - 51.6%
     - 84.8%, partitions as macros
   * - SLVT share of cells
     - 13.6%
     - 3.4%
     - 18.9%
   * - Cells at synthesis
     - 29,900
     - 31,001
     - 7,325

The checker's netlist and layout are as in run 012E, since its RTL did not change. The DRC check
judged 36 of 120 windows on the agent, 48 of 240 on the checker and 180 of 900 on the top.

Flat timing and skew
--------------------

.. code-block:: text

   session         mode  corner  mesh  setup WNS  viol  hold WNS  viol  cross setup  cross hold  mesh in  mesh out
   func_slow       func    slow   sdc       8.85     0     27.83     0        28.95       88.68   130.53    250.36
   func_fast       func    fast   sdc     265.68     0     10.12     0       422.74       31.04   323.84    369.09
   shift_slow     shift    slow   sdc    5033.45     0     27.83     0      5033.45       88.68  6603.53   6723.36
   shift_fast     shift    fast   sdc    6011.51     0     10.12     0      6011.51       31.04  6796.83   6842.09
   mesh_eco_slow   func    slow   473       8.85     0     27.83     0        28.95       88.68    39.53    159.36

   corner      level   pins  earliest  latest    mean   skew  early min  late max  derated bound
   slow          all  43035    341.52  399.46  375.13  57.95     317.21    431.19         113.99
   slow          top   2664    341.52  383.16  359.23  41.65     317.21    411.15          93.95
   slow    u_checker  14379    377.37  399.46  389.05  22.09     349.36    431.19          81.84
   fast          all  43035    214.56  249.55  235.84  35.00     199.75    268.13          68.37

Core-domain skew over the hierarchy is 58.0 ps at SS and 35.0 ps at FF, within the 100 ps
target. Each agent partition spreads 7.6 ps and the checker 22.1 ps at SS, but the top's own
registers spread 41.7 ps, over the 40 ps that the specification's budget gives spine, clusters
and mismatch together. The agents' means lie between 364.3 and 377.0 ps and the checker's at
389.1 ps, 12 ps past the latest agent's: the two buffers at its clock pin overshoot in this
layout. The derated bound, with both 5% derates and no credit for the shared path, is 114.0 ps
at SS. The check judges the spread of arrivals, as the sign-off command's skew figure does.

With the mesh ports at the ECO's 473 ps, the inputs keep 39.5 ps and the outputs 159.4 ps of
setup slack at SS.

Mutants that survive
--------------------

The new bench runs (commits 79af4a3 to b375dcd) catch eight of the eleven survivors of run
012F and its partitions' runs. The RTL change drew a new mutant set for the agent partition.

- aex_agent: survivor 101 (control), the ORT's probe match stuck at 0, which would let a request
  to a word with a request outstanding go out. No run has been written for it yet.
- aex_checker: survivor 103 (control), bank 0's clock gate held open; listed in
  ``tb/README.rst`` as not visible at any port, register or trace.
- aex_top: survivors 23, 24 and 28, listed in ``tb/README.rst`` with the reason that no short
  run reaches them.

What was not run
----------------

- The DRC windows that the draw left out.
- The skew with derates over every pair of clock pins with its shared path credited.
- A run for the agent partition's survivor 101.
