Release 1.4: budgets that hold on the top's layout, and the hub's placement tried
================================================================================

``make signoff`` ran from a clean clone of commit a2e2cdc from 2026-12-25 00:15 UTC (runs 026A to 026E),
with an empty build folder, 8 threads on cores 0 to 13 for the flow and the sign-off command at version
1.6d with ``--record``. Every level of both revisions passes the sign-off command. A first run of
commit 7eceace stopped after the partitions, before the top (make looked for the partitions' timing
views before their stage had written them); commit a2e2cdc names them as targets. The verdict lines:

.. code-block:: text

   SIGNOFF PASS aex_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_checker_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aex_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS aex_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   FLOORPLAN CHECK PASS aex_checker
   FLOORPLAN CHECK PASS aex_agent
   FLOORPLAN CHECK PASS aex_top
   FLOORPLAN CASES PASS: the check failed the DEF with a trace output register out of its region
   FLAT TIMING PASS
   port_budgets: make[2]: *** [mk/flat_timing.mk:112: port-budgets] Error 1
   port_budgets_eco: make[2]: *** [mk/flat_timing.mk:112: port-budgets] Error 1
   PORT REFERENCE FAIL aex_top
   SCAN SHIFT PASS levels 3 chains 78
   RESET SIM PASS levels 3 control outputs 41
   ECO CHANGES PASS                  (aex_top: 0 of 35489 cells changed, 73 pins moved east to south)
   ECO CHANGES PASS                  (aex_checker: 0 of 45668 cells changed)
   ECO CASES PASS: the comparison failed the moved, cut and pins DEFs
   FLOORPLAN CHECK PASS aex_top
   FLOORPLAN CHECK PASS aex_checker
   FLAT TIMING PASS
   PORT REFERENCE PASS aex_top_eco
   SCAN SHIFT PASS levels 1 chains 54
   SCAN SHIFT PASS levels 1 chains 16
   BENCH (fail expected) PASS levels 1 runs 1
   BENCH (pass expected) PASS levels 1 runs 1
   BENCH (pass expected) PASS levels 1 runs 1

Both ECO proofs ended EQUIVALENT with exit status 0. make stopped with an error, from two own checks:
``make port-budgets-cover`` fails in both revisions on the six groups below, and ``make
port-reference`` fails on the base. The port reference check found the flow's last pick
(``u_trace_filter.trace_data_q[10]``, routed repair) 10.56 ps early at FF against sign-off's pick
(``u_run_controller.run_phase_q[12]``), 0.56 ps over the flow's 10 ps hold margin; sign-off's hold
slack on the top is +10.4 ps. The ECO revision passes it. The mutant draws and their survivors are
those of release 1.3.

Development trials (runs 025A to 025O)
--------------------------------------

Every trial ran the top's flow on a copy of the release 1.3 partitions (development build, 8 threads on
cores 0 to 7, 2026-12-24 between 21:13 and 23:37 UTC), from placement to global route and, where that
passed, to detailed routing. The overflow column of the run table holds each trial's last global-route
report; for the trials that failed global route or stopped in it, that is the first route's last
iteration, since no repair followed.

The hub by regions
~~~~~~~~~~~~~~~~~~

The placer keeps every other cell out of a region, which decided every trial. A region of registers
alone pushed their logic outside it, and a region with its logic, placed where the data flow put it,
left the band's wires no room. The specification's Hub placement section gives each trial's regions,
HPWL and result. In short:

.. code-block:: text

   025A  whole hub 562 registers in 140 um over the checker     HPWL 691,115  GRT 69,849 tracks, stopped
   025B  registers alone, half density, bridge in west column    HPWL 463,656  GRT fails, 835
   025C  every hub register in 49 um, budget views              HPWL 496,844  GRT 30,870, stopped
   025D  shared registers over checker pins, bridge north-west   HPWL 453,672  GRT fails, 300 (1,323 real views, 025E)
   025F  bridge over the checker west of the hub                 HPWL 411,213  GRT fails, 727
   025G  registers at a fifth of their area                      HPWL 434,473  GRT fails, 1,166
   025H  regions with the logic that feeds them                  HPWL 432,003  GRT fails, 163 (event region)
   025I  the same without the event register region              HPWL 396,018  GRT 2; DRT 4,619 faults
   025J  shared registers at three tenths over the checker pins                GRT fails, 96
   025K  shared registers east of the checker pins, half density HPWL 404,674  GRT 54; DRT 2,164 faults
   025L  the same at three tenths                                              GRT 1; DRT 4,056 faults
   025M  the agents' port regions alone, with their logic        HPWL 428,256  GRT fails, 217

Where the global route overflowed, the congestion report put it in the north band over agent 1's link
layer (x 200 to 260 um) whenever the bridge or the agents' port registers drew the register master's
logic west, and at the regions' edges otherwise. Where detailed routing failed, its faults (M2 and M4
end-of-line and shorts) stood around the shared registers and the bridge over the checker's pins
(x 300 to 410 um). Release 1.3's placement of the hub (HPWL 381,583 um) routes, so release 1.4 keeps
it, with the trace output region alone, and the floorplan check now holds every register of a region
inside it (``make floorplan-cases`` moves ``trace_data_q[5]`` out and the check fails).

Budgets held by the top's timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget views (specification, Release 1.4 budgets) make the top's layout repair its side of each
crossing to the partition's budget. The first top with them (run 025N, a0d78dd) read -39.9 ps at
global-route repair on agent 1's stream into the checker, where both partitions' budgets left the top
less than the wire; the streams and credits now keep their real arcs (commit 411c588). The next top
(run 025O, 411c588) routed clean with 0 tracks over after repair, and its repair ended at -21.2 ps
on ``rb_wdata[5]`` into agent 3 against the release 1.3 figure of 613 ps at global route; routed,
the agents' register bus inputs took at most 579.6 ps (641.2 on release 1.3). ``make port-budgets``
on that layout gave the release 1.4 figures once (commit 7eceace).

.. code-block:: text

   aex_agent   bus  input  rb_wdata[10] u_agent3  593.8  579.6  ...  613/76  605/85   (make port-budgets, run 025O)
   aex_agent   link input  link_up      u_agent2  210.9  193.7  ...  310/0   219/22  (kept at 0 for hold)
   aex_checker far_stream  cmp0_data    u_checker 699.8  688.8  ...  681/177 712/163 held by own room, short of 714

Congestion
~~~~~~~~~~

The checker's 1,210 tracks over after repair in release 1.3 came from the scan order by clock leaf,
which took each chain's leaves in the order the stitched chain first reached them (specification,
Scan chains). Nearest first (commit 4fe0f24) took a copy of the release 1.3 checker to 213 tracks.
The agent's and top's release 1.3 figures (9 and 68) were first-route figures: the last incremental
route prints no report when nothing is left over, and the run table's script now reads 0 for them
(commit 51a5450; rows 024A, 024D and 024E corrected).

Release figures (runs 026A to 026E)
-----------------------------------

.. list-table:: Release 1.4 against release 1.3 (sign-off and own checks)
   :header-rows: 1

   * - Figure
     - Release 1.3 (024, d2aa1b8)
     - Release 1.4 (026, a2e2cdc)
   * - Setup slack at SS: agent, checker, fixed checker, top, ECO top
     - +12.4, +21.5, +19.7, +31.6, +17.0 ps
     - +27.4, +16.5, +16.5, +16.9, +16.9 ps
   * - The top's worst setup path at SS
     - link 3's ``base_q[0]`` into its port register
     - link 1's ``base_q[2]`` into ``req_data_port_q[57]``, in both revisions
   * - Hold slack, worst of SS, TT and FF: agent, checker, top
     - +12.2, +12.2, +10.8 ps
     - +10.7, +12.1, +10.4 ps
   * - Power on the workload at TT (hierarchy; agent, checker)
     - 97.48 mW; 8.98, 52.43 mW
     - 99.01 mW; 9.48, 51.96 mW
   * - Cell area: agent, checker
     - 5,265.0, 8,438.4 um^2
     - 5,269.5, 8,151.6 um^2
   * - Global route overflow after repair, tracks: agent, checker, top
     - 0, 1,210, 0 (corrected; 9 and 68 were first-route figures)
     - 0, 52, 0
   * - Partition budget groups covered on the release layouts, base and ECO
     - 9 of 17 (eight short)
     - 11 of 17 in each (six short)

The checker's global route now ends 52 tracks over after repair (1,210 in release 1.3), and its cell
area fell by 287 um^2. The agent's setup slack rose from +12.4 to +27.4 ps with budgets derived from
a top held to its figures. The top keeps the +15 ps aim in both revisions (+16.9 ps, inside link 1).

Budgets on the release layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make port-budgets-cover`` (base and ECO) checks every group against the release layouts. The
specification's Release 1.4 budgets section gives each group's budget, its measured outside on the
derivation layout and the release layouts, its own and flat slack. Six groups fall short in each
revision, the same six:

.. code-block:: text

   FAIL budget short: aex_agent bus output: u_agent0/rb_rdata[9] takes 597.8 ps at SS, over its budget of 575
   FAIL budget short: aex_agent stream output: u_agent3/cmp_data[133] takes 671.1 ps at SS, over its budget of 665
   FAIL budget short: aex_agent stream output: u_agent2/cmp_data[161] takes -20.5 ps at FF, under its budget of 0
   FAIL budget short: aex_checker control output: u_checker/clear_done takes 365.7 ps at SS, over its budget of 352
   FAIL budget short: aex_checker far_stream input: u_checker/cmp3_data[133] takes 726.5 ps at SS, over its budget of 712
   FAIL budget short: aex_checker stream output: u_checker/cmp0_credit[2] takes 689.4 ps at SS, over its budget of 675

Four are the completion streams and credits, which keep their real arcs in the top's timing and so
moved as in earlier releases (by up to 39.7 ps). Two are outputs whose plain outside delay the budget
views hold (564.1 ps against 575 for ``rb_rdata[9]``) while the effective figure adds the top's wire
load that the partition's own 4 fF does not (597.8 ps). The largest move of any group between the
derivation layout and the release layouts is the agent's link outputs, 71.6 ps lower at SS (covered),
and of a short group the agent's bus outputs, 47.9 ps. Every crossing passes flat timing.

The hub's arrivals
~~~~~~~~~~~~~~~~~~

The hub's arrivals at the agents' register bus and trace settings inputs (worst effective outside at
SS) were 641.2 ps on release 1.3, 579.6 ps on the derivation layout and 557.4 ps on the release,
held under the 605 ps budget by the budget views; its least at FF 94.5, 100.2 and 142.1 ps. The
checker's ``rb_req`` went from 303.0 to 426.9 and 419.2 ps at SS and from 128.5 (under its 164 ps
figure) to 166.6 and 184.3 ps at FF, where the budget view's hold arc now makes the top delay it.

