Release 1.3: request stage and partition budgets
================================================

``make signoff`` ran from a clean clone of commit d2aa1b8 from 2026-12-24 17:14 to 20:00 UTC, with an
empty build folder, 8 threads on cores 0 to 13 for the flow, the sign-off command at version 1.6d and
``--record``. Every level of both revisions passes the sign-off command, every own check passes on
both revisions, and make stopped at no rule. Release 1.3 is signed off at commit d2aa1b8 (runs 024A
to 024E). The verdict lines of the log, in their order:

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
   PORT REFERENCE PASS aex_top
   SCAN SHIFT PASS levels 3 chains 78
   RESET SIM PASS levels 3 control outputs 41
   ECO CHANGES PASS                  (aex_top: 0 of 32138 cells changed, 73 pins moved east to south)
   ECO CHANGES PASS                  (aex_checker: 0 of 48919 cells changed)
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

Both ECO proofs ended EQUIVALENT with exit status 0. The release's netlists have the same content
hashes as those of the development build in which the budgets of the second derivation were checked.

.. list-table:: Release 1.3 against release 1.2 (sign-off and own checks)
   :header-rows: 1

   * - Figure
     - Release 1.2 (023, d5a6d7e)
     - Release 1.3 (024, d2aa1b8)
   * - Setup slack at SS: agent, checker, fixed checker, top, ECO top
     - +19.5, +16.7, +16.7, +7.2, +7.2 ps
     - +12.4, +21.5, +19.7, +31.6, +17.0 ps
   * - The top's worst setup path at SS
     - agent 3 ``req_data`` into link 3's port register, across the base add
     - link 3's ``base_q[0]`` into its port register, inside the link layer
   * - Worst crossing in flat timing, setup at SS and hold at FF
     - +6.49 ps (``req_data`` into link 3), +31.94 ps
     - +85.26 ps (``rb_req`` into agent 2), +41.11 ps
   * - Mesh ports at 473 ps in flat timing, inputs and outputs
     - +60.0, +131.2 ps
     - +15.7, +102.8 ps
   * - Hold slack, worst of SS, TT and FF: agent, checker, top
     - +12.0, +12.1, +10.5 ps
     - +12.2, +12.2, +10.8 ps
   * - Power on the workload at TT (hierarchy; agent, checker)
     - 96.49 mW; 9.05, 52.44 mW
     - 97.48 mW; 8.98, 52.43 mW
   * - Derated skew with common path credit, SS and FF
     - 91.9, 65.3 ps
     - 92.8, 61.1 ps
   * - Utilization with spares: agent, checker
     - 53.5%, 49.5%
     - 53.7%, 50.7%
   * - SLVT: agent, checker, top
     - 12.2%, 1.9%, 16.1%
     - 12.9%, 2.1%, 15.0%
   * - IR drop, worst rail: agent, checker, top
     - 0.23%, 0.41%, 0.95%
     - 0.25%, 0.38%, 0.95%
   * - HB delay cells: agent, checker, top
     - 226, 1,445, 33
     - 0, 0, 0
   * - Global route overflow after repair, tracks: agent, checker, top
     - 9, 128, 1
     - 9, 1,210, 68
   * - Workload rate per cycle (bench)
     - 3.173
     - 3.064
   * - The top's own registers
     - 2,758
     - 3,390

The top's margin aim of +15 ps at SS is met in both revisions. The mesh inputs at 473 ps kept
15.7 ps in flat timing, against 60.0 ps in release 1.2: the port budgets' reference register moved
with the new layout. The checker's global route ended with 1,210 tracks over the adjusted capacity
(all with free tracks) and the top's with 68, against 128 and 1; both routed with no violation.

.. list-table:: The register that the top's port budgets count from (make port-reference)
   :header-rows: 1

   * - Revision
     - The flow's last pick
     - Sign-off at SS
     - Sign-off at FF
     - Gap of early arrivals at FF, at SS
   * - Base
     - ``u_trace_filter.event_data_q[112]`` (routed repair)
     - ``u_trace_filter.lost_count_q[7]``
     - ``u_link2.req_data_port_q[127]``
     - +1.75 ps, -4.11 ps
   * - ECO
     - ``u_register_master.rb_rdata_q[46]`` (ECO script)
     - ``u_trace_filter.lost_count_q[7]``
     - ``u_link2.req_data_port_q[127]``
     - +3.23 ps, +0.88 ps

The picks differ, and cannot be made the same by construction: sign-off picks once for each corner
with OpenSTA's own commands, while the flow's repair holds both corners in one session of a tool that
lacks them. The gap stays within the flow's 10 ps hold margin, and ``tb/pending`` keeps the item
under a row whose reason starts with ``tool:``.

Release 1.2's flat timing put the top's worst setup path on a partition crossing: agent 3's request
data through the link layer's add of the pool base into link 3's port register. ``make port-budgets``
on the release 1.2 layouts (run 023) gave the agent's ``req_data[10:12]`` an effective outside delay
of 704.5 ps, against 530.6 ps for the bits that crossed without logic, so no single output budget could
bound the group, and the agent's other outputs kept the plan's figures, which the top's side exceeded.

.. code-block:: text

   func_slow worst setup crossing 6.49 ps from u_agent3/u_arbiter.req_data_q[13]$_SDFFE_PP0P_/QN
     to u_link3.req_data_port_q[57]$_DFF_P_/D                       (flat timing, run 023)
   aex_agent   link  output  req_data[10]  u_agent1  678.6  704.5 ...  382/0   (make port-budgets, run 023)

The request stage
-----------------

Each link layer now registers the partition's ``req_valid``, ``req_data`` and ``rsp_credit`` as they
arrive and adds the base in the next cycle (commit c9313d4, the specification's Request stage
section). The change was reviewed before it landed (design review L1 to L10). The bench passes
unchanged with ``FIGURE atomics_per_cycle`` 3.064 (3.173 in release 1.2, target 2.8) and a bank
update bound of 8 cycles. The mutant check of the top passes with one survivor, the lost-event count
saturating, which was already listed.

We judged the change at global route on the top, with release 1.2's partition views, before any full
run. The first trial, whose stage still held the offset's 36 unused bits and resets, read -58.2 ps of
setup at SS (TNS -2,453 ps) on the register bus into agent 3 and several paths inside the hub, with
62 tracks of overflow; release 1.2's top read -10.2 ps at the same stage. The placer had spread link
1's stage over agent 1's whole band and pushed the hub east. The review's fix (158 registers per link,
no reset) gave +12.1 ps at global route and 2 tracks of overflow on the next placement, and that top
read +3.3 ps in a sign-off run of slack, clocks and electrical with release 1.2's partitions, on the
register bus from agent 0. With
the partitions laid out to the new budgets the top's sign-off setup slack rose to +31.6 ps.

Budgets
-------

The first derivation took every output group, and the input groups whose arrivals had moved, from
the release 1.2 hierarchy, one figure per group (commit 727e6bd). Two things failed on the way.
``make port-budgets`` stopped on release 1.2's split groups (two budgets in one group), which the
script now allows. A first agent layout with the full hold figures on its link (-52 ps) and trace
(-62 ps) outputs took 921 more hold buffers, reached 54.5% utilization against the 54% limit and left
-1.0 ps of setup on ``ev_data[57]``. The hold figures now stop at the partition's own hold slack less
the flow's 10 ps margin (commit 6e71fbf), and that agent reached 53.7% and +12.4 ps of setup at
sign-off (quick sign-off run of slack, clocks, electrical, sdc, constrained and exceptions).

The partitions laid out to the first figures moved several arrivals by more than the margins, so the
moved groups were derived again on that hierarchy (commit 2863bff, whose netlists a clean build
reproduced bit for bit). The checker took its second figures (commit d2aa1b8: 50.7% and +19.2 ps in
the flow's timing). The agent's second figures took it to 54.6% utilization with 717 more hold
buffers, and its output figures alone to 54.1%, so the agent keeps its first figures, and four of its
groups stay open (the specification's Release 1.3 budgets section holds both tables).

Port reference
--------------

Sign-off picks the register that the top's port budgets count from in a session for each corner.
The flow's last repair picks it once, with both corners loaded, before the routed repair. The
routed repair now prints its pick (FLW 153), the ECO script its own (FLW 154), and ``make
port-reference`` times both picks on the routed top with one corner loaded. On the first release 1.3
top the two picks' early arrivals at FF were 8.52 ps apart, inside the flow's 10 ps hold margin; on
release 1.2's top, with the routed pick taken from a session of the script, 3.46 ps.

Cells not to use
----------------

The routed repair did not read the flow's list of cells not to use and left HB delay cells in every
level (release 1.2: 226 in the agent, 1,445 in the checker, 33 in the top). It now sets the list
before it starts (commit 94c961a), and the release 1.3 levels hold none.

Cost of a metal fix
-------------------

The specification's Spare cells section now splits the TRACE_LOST fix's cost from path reports of bit
0 of the counter at SS on run 023's base and fixed checkers, timed by the flow's tool with the
checker's constraints: slack 228.1 ps on the base, 100.2 ps with the fix (127.9 ps in all), of which
75.6 ps in the AO22 and its wires, 44.4 ps more in the AND3 that drives the longer wire to the spare
(88.0 against 43.6 ps), 11.4 ps more of setup (26.3 against 14.9 ps) and -3.5 ps in the stages ahead.
