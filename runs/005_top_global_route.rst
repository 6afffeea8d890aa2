Top global route with the partitions as blocks
==============================================

The first global route of the top, with the routed partitions as blocks, failed with
congestion. All east-west wiring of the top runs in the two 9.72 um bands, and the router
found 4% of the die over capacity, up to 181% near the north edge above A1 and A2.

The router gave up with 21,230 tracks over 115% of capacity and 1,748 gcell edges with
no free track, and named the band above A1 and A2 at the north edge as the tightest.

We ran the top from synthesis to global route in a scratch folder for each change, from
the same netlist, and kept what reduced the overflow. The scratch runs used working copies
of the flow over commit 9713cea, and the kept changes landed in d4463d5 and ba078f8. The
figure is the overflow of the last round of the first route, in tracks.

Causes and fixes
----------------

- The mesh pins and the agents' link pins were each placed in their link window in an
  unrelated order, on average 14 um (link 1) and 30 um (link 2, mirrored) apart, so about
  290 wires per link ran along the north band inside the window. Each mesh pin now stands
  straight above the agent pin that its port flop serves.
- The near completion streams crossed their 4.32 um channels with vertical jogs, because
  each partition ordered its stream pins on its own. Both now use one order and pitch.
- The platform's global route reserve of a quarter of every layer leaves the bands about
  265 tracks on M4 and M6, fewer than the wiring plan needs. The bands hold few cells, so
  the top gives M2, M4 and M6 all their tracks and keeps a tenth of the vertical layers.
- The register bus, run control and trace events all ran in the north band, whose cut
  beside A1 stayed over capacity while the south band had room. The agents' trace events
  now leave from their south edges. With M2 counted, the south band carries the far
  streams, the bridge link, scan and the trace events within its tracks.

Placement regions for the plan's hub (register master, run controller and trace selector
in the middle of the north band), for the bridge in the west column or the south-west
corner, for the trace output registers at the south-east corner, and soft blockages in
the channels all made the route worse, since they packed more cells and wires into the
band. The top's placement is left to the placer, and the report names this gap.

.. list-table:: Top, global route overflow (tracks)
   :header-rows: 1

   * - Run
     - Change
     - Overflow
   * - 005A
     - Stock reserve, pins in any order (first real run)
     - 193,388 in the first routes, 53,788 after the next round, failed
   * - 005B
     - Reserve 0.1 on every layer
     - 10,730
   * - 005C
     - M4 and M6 free, M2 0.1, the rest 0.25
     - 2,421
   * - 005D
     - C with hub, bridge and trace regions
     - 109,846
   * - 005E
     - C with link pins above the agents' pins
     - 1,112
   * - 005F
     - E with hub, bridge and trace regions
     - 96,361
   * - 005G
     - E at placement density 0.25
     - 3,685
   * - 005H
     - E with ordered stream pins
     - 860
   * - 005I
     - H with bridge and trace regions and channel blockages
     - 6,750
   * - 005J
     - H with the bridge at the south-west corner
     - 12,590
   * - 005K
     - H with M2 free too
     - 201
   * - 005L
     - K at density 0.32, and at 0.55
     - 2,551 and 552
   * - 005M
     - K with 0.15 on the vertical layers
     - 165
   * - 005N
     - M with soft blockages in the channels
     - 960
   * - 005O
     - M with the register master in the middle of the north band
     - 15,251
   * - 005P
     - M with the trace output registers at the south-east corner
     - 447
   * - 005Q
     - M with 0.1 on M3 and M5, 0.05 on M7
     - 153
   * - 005R
     - Q with the agents' trace events on their south edges
     - 0 after the last round, route complete

Not checked: how much of the spread between runs is the placer's own variation, since the
flow has no seed to draw again. Run 005P's extra overflow lay at link 1, not near the
trace registers.
