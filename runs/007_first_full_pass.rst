First full pass of the layout
=============================

Every level now goes from its netlist through clock tree, global and detailed routing to a
final DEF, GDS, netlist and SPEF in ``build/LEVEL/final``, and the partitions also write
their LEF and a timing view a corner there. The top reads the partitions as hardened blocks
from those views. This record gives the state of each level at commit 807c223, from the
flow's own report and from ``signoff run --only slack,electrical,clocks`` on the final DEF.

.. list-table:: Final layouts, func mode
   :header-rows: 1

   * - Level
     - Flow WNS SS (ps)
     - Flow hold FF (ps)
     - Sign-off setup SS (ps)
     - Sign-off hold FF (ps)
     - Sign-off clock skew (ps)
     - Router violations
     - Utilization (%)
   * - aex_checker
     - +5.2
     - 7.0
     - +2.1
     - +9.6
     - 20.4
     - 0
     - 54.5
   * - aex_agent
     - +12.6
     - 11.9
     - +11.7
     - +11.5
     - 8.3
     - 0
     - 53.7
   * - aex_top
     - +34.8
     - 6.1
     - +31.9
     - +10.0
     - 27.1
     - 0
     - 84.6

The top's utilization counts the partitions as macros. TNS is 0 at every level. The
partitions' sign-off ran on the layouts of runs 004D and 006A, the top's on run 006F; the
electrical and clock groups passed at all three.

What was not run: the sign-off's DRC, LVS, grid, IR drop, equivalence and the other groups,
flat timing across the levels, and the skew over every core-domain register of the
hierarchy (Top routed with the partitions as hardened blocks gives an estimate). Paths into the memories rest on their typical-only
views and are estimates.

What stands open:

- The checker's stream inputs hold the least setup slack of any level, 2 ps at sign-off.
- The hub of the top (register master, run controller and trace selector), the bridge and
  the trace output registers are where the placer puts them, not where the plan puts them
  (see Top global route with the partitions as blocks). The trace output registers lie spread from x = 408 to 677 um, not at the
  south-east corner.
- The agents' trace events leave from their south edges and run in the south band, where
  the plan put them in the north band.
