Release 1.2 development
=======================

Release 1.2 adds spare cells to every level's base and fixes the checker's TRACE_LOST in the ECO
revision with metal alone. The spares cost utilization that the partitions did not have, so we first
measured where their area goes and took back what the layout spent on hold. This record covers the
development builds of 2026-12-24 that decided each step. The figures below come from one development
build of commit efd7891 (run 021A to 021E, every level of both revisions from synthesis to GDS in an
empty folder) unless a step names another, and from the sign-off command on that build without the
DRC and LVS decks.

Area at its cause (run 021A, release 1.1 layouts)
-------------------------------------------------

``make area-groups`` groups each partition's routed cell area by RTL unit and by kind. On release
1.1's layouts the agent stood at 53.8% of its 54% and the checker at 51.9% of its 52%, while a spare
group takes 1.56 um2 and a partition needs 25 (agent) or 36 (checker) groups.

.. list-table:: Routed area by kind, release 1.1 (um2, utilization points in brackets)
   :header-rows: 1

   * - Kind
     - aex_agent
     - aex_checker
   * - logic at its synthesized size
     - 4,115.2 (36.81)
     - 5,886.8 (25.96)
   * - scan flops over plain flops
     - 473.6 (4.24)
     - 1,046.2 (4.61)
   * - hold buffers
     - 130.9 (1.17), 1,867 cells
     - 902.6 (3.98), 12,090 cells
   * - setup and design repair buffers
     - 179.0 (1.60)
     - 305.0 (1.35)
   * - clock tree and gates
     - 81.9 (0.73)
     - 422.9 (1.86)

The hold buffers were the cause. In the checker 9,403 of them, 691 um2 or 3.05 points, stood on
shift hops between scan flops, 9,402 of those between flops on different clock leaves: a chain
stitched by location before the tree crosses leaves at most hops, and each crossing's skew took a
buffer under the repair's 10 ps hold margin. The agent had 1,473 such buffers (0.90 points). The
partition inputs' hold budgets of 0 took 2,011 more buffers on the checker's stream inputs, all on
paths with under 50 ps of setup slack.

Power recovery after routing (``repair_timing -recover_power`` at 25 to 100%, on copies of both routed
partitions with extracted wires) resized 2,349 to 11,902 cells and was undone in full every time,
because each round lost setup slack. It takes back nothing here, and the flow does not run it.

Fixes
-----

- Chains ordered by clock leaf once the tree stands (specification, Test). Hops between leaves fell
  from 11,598 to 3,248 in the checker and from 3,476 to 508 in the agent, with every chain's flops,
  first flop and last flop kept.
- Input budgets from the measured hierarchy (specification, Measured budgets). The checker's far
  streams now carry a hold budget of 135 ps, its near streams 14 ps and its control inputs 22 ps.
- The top reads its constraints again before the repair after global routing, so that its port
  budgets count from the register nearest the mean on the global route's wires. Before, on the first
  top with spares, that repair inserted 5,450 hold buffers, up to seven on one mesh output, and the
  layout missed the flow's 473 ps mesh budget by 12.9 ps. With the fix it inserts 1,019.

.. list-table:: Partitions, release 1.1 against release 1.2 development with spares
   :header-rows: 1

   * - Figure
     - aex_agent 1.1
     - aex_agent 1.2
     - aex_checker 1.1
     - aex_checker 1.2
   * - Cells, without taps and fill
     - 34,724
     - 33,697 (325 spares)
     - 49,574
     - 42,070 (468 spares)
   * - Hold buffers
     - 1,867, 130.9 um2
     - 796, 61.8 um2
     - 12,090, 902.6 um2
     - 3,602, 265.1 um2
   * - Utilization (floorplan check)
     - 53.8%
     - 53.5%
     - 51.9%
     - 49.5%
   * - SLVT share
     - 13.2%
     - 12.2%
     - 3.4%
     - 1.9%

So the spares' 39.0 um2 (agent) and 56.2 um2 (checker) are covered with 0.5 and 2.5 points to spare.
