Checker hold repair after the clock tree
========================================

The first repair after the checker's clock tree stopped at the resizer's default cap of
20% of the cells in buffers, with hold still missed.

Cause
-----

Two groups of ends need padding at the fast corner. Every input has a hold budget of 0 ps
from the mean clock arrival, and the flops that take the completion streams are clocked
up to 30 ps after the reference register, with 8 ps of hold uncertainty and the 10 ps
margin on top. Each of the 692 stream data inputs therefore needs about 40 ps of buffers.
The scan chains' QN to SI links need a few ps each at the 10 ps margin, about 6,700 of
them before repair.

Before repair 7,755 ends missed hold with the margin. Repair stopped after 8,193 buffers
with the worst at -30.1 ps, on an ingress flop of the stream from A1.

Fix
---

The hold repair after the tree may add buffers up to 40% of the cells
(``HOLD_BUFFER_PERCENT``). We kept the 10 ps margin: the first sign-off of the routed
checker read hold 1 to 5 ps worse than the flow's own report.

.. list-table:: Checker, after the tree
   :header-rows: 1

   * - Cap, margin
     - Hold buffers
     - Hold WNS at FF (ps)
     - Cell area
   * - 20%, 10 ps
     - 8,193
     - -30.1
     - +5.9%
   * - 40%, 5 ps
     - 8,641
     - met
     - +6.2%
   * - 40%, 10 ps (chosen)
     - 10,085
     - met
     - +7.2%

These three trials ran on the tree with the memories hung on leaves (see Checker clock tree: wire estimate, buffers and memory clock pins). On the
chosen tree the same repair added 9,685 buffers.

The delay cells HB1xp67 to HB4xp67, which the platform bars, did no better in a trial
(7,858 buffers at the cap, hold TNS -8.7 ns), so they stay barred.
