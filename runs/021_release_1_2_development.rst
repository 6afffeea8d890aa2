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

The stage reports on the global placement of run 021 put the farthest register 20 um (agent), 26 um
(checker) and 89 um (top) from its nearest spare group along x and y, within the stated 30 and 100 um.
Chain order took the checker's hops between leaves from 11,558 to 3,332, the agent's from 3,598 to 526
and the top's from 730 to 118.

The TRACE_LOST fix (run 021C)
-----------------------------

The patch's bench fails on the base RTL, as it must, in the four cases where a clearing write meets
losses in its own cycle, and passes on the patched RTL and on the fixed checker's routed netlist
(``make trace-lost-bench``):

.. code-block:: text

   base_rtl: ERROR TRACE_LOST one loss, write in its cycle expected 1 read 0
   base_rtl: ERROR TRACE_LOST two losses, write in their cycle expected 2 read 0
   base_rtl: ERROR TRACE_LOST three losses, write in their cycle expected 3 read 0
   base_rtl: ERROR TRACE_LOST count of seven, write in a loss's cycle expected 1 read 0
   BENCH (fail expected) PASS levels 1 runs 1
   BENCH (pass expected) PASS levels 1 runs 1
   BENCH (pass expected) PASS levels 1 runs 1

The base checker's routed netlist fails the same four cases. The metal fix script took six spares from
the two groups nearest the counter, 25 to 27 um away, and logged each connection:

.. code-block:: text

   spare_30_inv1/A spare_30_tie_lo -> net1257
   spare_21_nor/B spare_21_tie_lo -> net2827
   spare_30_ao1/A1 spare_30_tie_lo -> _22719_
   u_regs.trace_lost_count\[0\]$_SDFF_PP0_/D _22719_ -> eco_trace_lost_next0
   u_regs.trace_lost_count\[1\]$_SDFF_PP0_/D _22722_ -> eco_trace_lost_next1
   [INFO FLW-0176] Routed with 0 violations and 0 antenna violations.
   [INFO FLW-0179] Fix paths at slow, max: 102.7 ps.
   [INFO FLW-0179] Fix paths at fast, min: 38.9 ps.

``net1257`` is a net of ``core_rst_n``'s buffer tree and ``net2827`` the counter's hold term. The
fix took 128 ps of setup at SS from bit 0's next state (228.7 to 100.6 ps) and 108 ps from bit 1's
(217.2 to 109.5 ps), and left its hold at 38.9 and 51.5 ps at FF. The rest of the checker's timing is
unchanged. The routed netlist is proved equal to the patched RTL's synthesis (``make
equivalence-checker-eco``, exit status 0 in 53 s). The same netlist against the base RTL's
synthesis ended without a proof (exit status 2 after 14 minutes), so the proof tells the two rules
apart. The fixed checker's LEF equals the base's byte for byte.

The ECO top read the fixed checker's views, placed the 73 trace pins on the south edge and again
changed no cell:

.. code-block:: text

   ECO base   slow setup      3.0 ps  tns      0.0 ps  hold     32.8 ps  tns      0.0 ps
   ECO base   fast setup    240.1 ps  tns      0.0 ps  hold     10.8 ps  tns      0.0 ps
   [INFO FLW-0146] The routed change meets setup and hold at both corners, so no cell is changed.

The flow's own timing of the base top at the ECO's 473 ps kept 3.0 ps at SS, against 48.7 ps in
release 1.1. Its worst path is the agent's request address into link 3's port register, the crossing
on which the top takes more than the agent's output budget gives it (specification, Measured budgets).

Sign-off on the development build (runs 021A to 021E)
-----------------------------------------------------

The sign-off command ran on run 021's layouts with ``--only function,logic,timing,layout``, so the DRC
and LVS decks, the lock and the project checks were left out. Every level passed every check it ran
but one: the checker and the fixed checker missed hold in shift mode on the far stream inputs.

.. code-block:: text

   fail hold/shift/FF: -0.028124 ns (at least 0), cmp0_data[19] to g_ingress[0].u_ingress.data[19]$_DFF_P_/D; 363 of 29525 endpoints miss, by 8.49 ns in all
   SIGNOFF PARTIAL aex_agent (not signed off): 24 passed; not applicable: frozen, antenna
   SIGNOFF PARTIAL aex_top (not signed off): 24 passed; not applicable: frozen, antenna
   SIGNOFF PARTIAL aex_top_eco (not signed off): 25 passed; not applicable: antenna

The constraints had set the new input hold budgets to 0 in shift mode, while the layout, built to the
functional budgets, has no hold buffers on those inputs. The budgets are the top's least arrivals,
which the shift period does not change, so commit 015cf3f keeps them in shift mode. The checker's
slack check then passed all 36 items on the same layout. Both frozen checks passed: the fixed
checker's 6 items and the ECO top's 10, base layers included.

.. list-table:: Development build against release 1.1 (sign-off figures; the hierarchy's flat timing)
   :header-rows: 1

   * - Figure
     - Release 1.1 (020)
     - Development (021)
   * - Setup slack at SS: agent, top
     - +20.7, +53.9 ps
     - +19.5, +7.2 ps
   * - Hold slack: agent, top
     - +10.9, +9.7 ps
     - +9.4, +10.5 ps
   * - Power on the workload at TT: agent, top's own
     - 8.93, 7.98 mW
     - 9.05, 7.87 mW
   * - Flat timing, worst setup at SS (worst crossing) and worst hold at FF
     - +14.6 (+52.8), +10.0 ps
     - +6.5 (+6.5), +10.8 ps
   * - Derated skew with common path credit, SS and FF
     - 88.9, 62.5 ps
     - 91.9, 65.3 ps
   * - Mesh ports at 473 ps in flat timing, inputs and outputs
     - +88.8, +65.5 ps
     - +60.0, +131.2 ps

The top's worst setup at sign-off is the same crossing, now 7.2 ps. The own checks passed on both
revisions of run 021: floorplan checks on every level and on the fixed checker, flat timing, scan shift
of all 78 chains and of the ECO revision's, the four-state reset run, the ECO cell changes on the top
and the checker (no cell changed, 73 trace pins moved) and the fixed checker's proof and bench.

Not run on this build: the DRC and LVS decks, the goals (hierarchy power), and the sign-off of the
checker's and fixed checker's remaining timing groups after the shift budgets changed.

Release run of commit 4ec9a0a, partitions
-----------------------------------------

``make signoff`` from a clean clone of commit 4ec9a0a started at 06:12 UTC, with an empty build folder,
8 threads on cores 0 to 13 for the flow, and ``--record``. Its partitions and the fixed checker came out
as in run 021, and every check of theirs passed, the decks included:

.. code-block:: text

   SIGNOFF PASS aex_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_checker_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The agent holds +19.5 ps of setup and +12.0 ps of hold and reads 9.05 mW; the checker +16.7 ps and
+12.1 ps (release 1.1: +1.7 and +10.4 ps) and 52.44 mW, the same in its fixed revision. The tops'
sign-off and the own checks of both revisions had not ended when this record was written, so release
1.2 is not signed off here.

.. image:: ../doc/images/aex_checker_placement.png
   :alt: Placement of the development checker, spare groups in black
   :width: 100%
