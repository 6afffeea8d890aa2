Checker clock tree: wire estimate, buffers and memory clock pins
================================================================

We built the checker's clock tree on the repaired placement in four ways and compared the
insertion delay, the arrival at the memories' clock pins against the registers', and the
hold buffers that repair then needed. All four ran from the same placement (netlist of
commit 45afea7), with the tree bounded by ``-max_skew`` 25 ps. The flow's hooks were
working copies at the time, and the chosen one landed in 9713cea.

Cause
-----

The platform estimates clock wires at about 51 ohm/um, the value of the thin layers, while
the tree's nets route on M5 and above at about 19. With the stock estimate and buffers the
tree came out at 294 to 311 ps.

Tree builders that put memories on a macro tree of their own clock them ahead of the
registers beside them, so we first took each bank memory's clock pins off their gated
net before the tree and hung them on the nearest leaf of the register tree afterwards.
Here that made things worse. The bank memories' clock pins load 25 fF each, a leaf is
sized for its flops, and the memories' clocks arrived 30 to 50 ps after the registers'
mean. Left on their nets, the memories are sinks of the tree like the registers and
arrive within the registers' spread. ``repair_clock_tree`` on the hung tree changed no
cell.

Fix
---

The tree is built with the M5 wire values (``set_wire_rc -clock -layer M5``) of BUFx12f
under a BUFx16f root, and the memories stay on their nets as sinks of the tree.

.. list-table:: Slow corner, after the tree, placement parasitics
   :header-rows: 1

   * - Tree
     - Register latency (ps)
     - Memory clock pins (ps)
     - Hold buffers
   * - Stock wire estimate and buffers
     - 294 to 311
     - not measured
     - 8,226, stopped at the cap
   * - M5 wires, BUFx12f, memories hung on leaves
     - 234 to 246 (mean 241)
     - 271 to 290
     - 10,085
   * - M5 wires, BUFx12f, memories as sinks (chosen)
     - 227 to 247 (mean 234)
     - 236 to 247
     - 9,685

Not checked: the tree's effect on power, and the agent, whose one memory shares no clock
net with registers.
