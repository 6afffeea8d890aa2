============================
Ashbourne-AEX design review
============================

The plan was reviewed against the requirements before design work, by reviewers who had no part in
it. They worked concrete cases through it by reading and calculation and reported only faults that
they could show. A second review of the plan added five cases (S1 to S5). Every fix below is part of
the Ashbourne-AEX specification.

Bench runs are named as they are selected, by ``+test=NAME``. The bench's test list holds twelve
runs, the eleven tests and a second ``core_reset`` run from a random start state
(``+test=core_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3``), in which every register
starts at a random value. Reference model tests are named by their test case (``make test-model``),
and flow checks by their make target. A case that no run or check covers yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset in mid-run with about 20 requests outstanding on a link. The stop goes on answering
       during the reset, late responses land in empty or reused ORT entries, and after the release the
       two sides' credit counts disagree, so the next INIT overflows or hangs.
     - serious
     - ``mesh<n>_link_up`` per link, low in reset and 17 cycles after. The stop sends nothing and counts
       no credits while it is low and discards responses to older requests, both sides restart their
       credits when it rises, and a response naming an empty entry is dropped and counted.
     - ``core_reset`` (reset when idle and in every phase from CLEAR to DONE, each followed by a check
       that every link drops, stays low for at least 18 cycles and rises 20 edges after the pin is
       sampled high, then a clean run; reset with old requests held in the fabric, then a run that must
       pass), ``core_reset`` from a random start state (the same checks), ``stress`` (a core reset
       before each of three runs with random credits, credit delays and reordering), link model in
       ``make model`` (no error with a core reset at any point, and the variant whose ``link_up`` rises
       early stops)
   * - R2
     - A write in the first cycle after ``ahb_hresetn`` rose was wiped by the bridge's synchronized
       reset and still answered OKAY. A short AHB reset during a ring read let a stale acknowledge end
       the next access, and a short core reset let a write answered ERROR take effect.
     - serious
     - The bridge's reset ends with the pin. Toggle handshake with a flush after an AHB reset and a
       16-cycle ready window after a core reset. An access that meets a core reset gets ERROR and
       leaves no effect. Minimum reset lengths and every overlap's outcome are specified.
     - ``ahb_reset`` (idle, in mid-traffic, an access in the first cycle after, a write cut in each
       cycle just before and after each edge, a ring read cut in each cycle), ``core_reset`` (access
       during the reset and in the first cycle after), ``core_sweep`` (core reset in each core cycle
       across a transfer), ``both_resets`` (idle, in mid-traffic, in each cycle of a write, an access in
       the first cycle after), ``core_reset`` from a random start state (the same accesses). The core
       reset runs at its 3-cycle minimum and the AHB reset at its 4-cycle minimum
   * - R3
     - With every agent on one word, one bank retires one completion per cycle against about 3.2
       arriving. A 4-deep queue overflowed in about 7 cycles, and a correct fabric failed the compare.
     - serious
     - Credits per stream and bank from the checker's queues. A completion without credit waits in
       stage 1, the response buffer stops emptying and response credits are held back. The hot-word
       rate is one per cycle.
     - ``contention`` (all 16 agents on one word: the compare passes, the bank's retirement trace shows
       at least 0.9 per cycle, printed as ``FIGURE hot_word_completions_per_cycle``, with at least half
       the updates back to back; four words of one bank at 0.9 per cycle or more), model test
       ``test_one_word_retires_one_per_cycle``, bank pipeline model in ``make model`` (no error, and the
       variants without the bypass or with one credit too many stop)
   * - R4
     - A response with a corrupted agent field leaves another agent's ORT entry busy for ever. The drain
       never ends, no result or ``irq`` appears and the rings can't be read.
     - serious
     - ABORT, drain and readback time limits, a limit on INIT and RUN while no ORT entry is taken or
       freed, DONE with the cause and the stuck agent and tag in STUCK, and ring reads whenever no
       run is active.
     - ``faults`` (dropped response and wrong tag: drain time-out, STUCK names the entry, START blocked
       until a core reset, then a clean run; dropped readback load: readback time-out; an INIT
       store, an LL and five fetch-adds never answered: the INIT and RUN time-out ends the run in
       DONE with STUCK naming the entry, and a stop that pauses one cycle short of the limit
       passes), ``review`` (abort with slow requests ends in DONE with cause abort and an empty
       fabric), model test ``test_dropped_response_leaves_the_run_stuck``
   * - R5
     - At power-up the run controller is idle and the agent and bank clock gates are closed, so ORT,
       reservation and bank valid bits keep unknown values, which reach ``mesh<n>_req_valid``.
     - serious
     - Every clock gate's enable is forced on while its domain's reset is asserted.
     - ``core_reset`` from a random start state (every register starts at a random value, the
       power-up reset at its minimum length must clear them, and the resets and runs that follow must
       pass). Four-state reset simulation: not yet covered. The sign-off run's gate-level check runs
       every bench run on the netlists from three random start states and from all ones
   * - R6
     - An LL reads v0, another agent swaps the word, and the fabric wrongly lets the SC succeed and
       returns the swap's value as old. The deltas telescope, and sum and signature both match. A CAS
       whose success is taken from the fabric's status fails the same way.
     - serious
     - The reservation keeps the LL's value, which is the SC's old value, and a successful SC that
       returns another old value is an error. CAS success is the agent's own and a disagreeing status
       is an error. Nothing else goes to the reserved word before the SC.
     - ``faults`` (an SC that succeeds after another agent's write, a CAS status that disagrees with the
       old value, each counted as the scoreboard predicts), model tests
       ``test_wrong_cas_status_is_an_agent_error`` and
       ``test_store_conditional_passed_after_a_lost_reservation``
   * - R7
     - Keeping the last value seen of every word for every agent takes 512 x 64 bits per agent, 131
       Kbit per partition, about 6.5 times its cell budget.
     - serious
     - A four-entry {word, value} table per agent, filled from its own responses.
     - agent partition cells at trial synthesis (30,037, under the 40,000 limit), ``operations`` (CAS
       alone on sixteen shared words must succeed at least once). ``contention`` only reports the hot
       word's CAS successes and requires none, and the specification does not require a CAS to succeed
       on the hot word
   * - R8
     - A shift-and-add hash is multiplication by a constant, so the signature is a multiple of the sum
       and a fetch-add's wrong old value passes. A sparse xor-shift let a stale old value pass in 10,000
       of 10,000 trials and a random one about once in 600.
     - serious
     - H is built from add-rotate-xor rounds with two rotations of a in each XOR step and the version in
       both ends of b, nonlinear under both XOR and addition. A first form with one rotation let about
       2 in 10,000 stale fetch-add old values pass and was dropped. The specification states the
       property and the measured escape rates.
     - ``faults`` (stale old value on a fetch-add ends in compare fail), model tests
       ``test_design_hash_catches_every_case`` and ``test_linear_hash_passes_every_fault``, and
       ``python3 -m aex_model escape`` (no escape of H in 10^6 trials of each case)
   * - R9
     - The cores were sized at exactly the utilization targets from cell area alone. Hold buffers at
       about 724 live macro inputs, taps, shift-mode hold buffers and 8% growth to routing take the
       checker to 57.5% and the agent to 59.6%, after the outline is frozen.
     - serious
     - Each core is sized from the first synthesis's area after scan plus those items, and a trial
       place and route confirms it before RTL freeze.
     - ``make check-floorplan`` (each placed partition's utilization at or under its target), and
       ``make check-routed`` on the release layouts: agent partition 53.3%, checker 51.6% on its core
       widened at RTL freeze (run record Release 1.0)
   * - R10
     - 40 ps inside partitions and 60 ps for spine and mismatch used the whole 100 ps skew limit, with
       nothing for the 5% derates on about 250 ps of unshared insertion (about 25 ps) or for the top's
       own clusters.
     - serious
     - The skew is judged as timing analysis reads it, with both derates and credit for the
       common clock path, over every core-domain register and memory clock pin at SS and FF. The
       budget follows the measured split: 25 ps inside a partition, 45 ps of spread over the
       hierarchy, 50 ps for derates and 5 ps in hand. The top's tree is held to 15 ps, and the
       checker's clock pin delay is derived from the partitions' measured insertion.
     - ``make flat-timing`` on the release 1.0 layouts: 81.7 ps at SS and 56.2 ps at FF over 43,035
       clock pins, with a spread of 32.7 and 25.3 ps; 7.6 ps inside each agent partition, 22.1 ps
       inside the checker and 27.7 ps over the top's own registers at SS. The release before it
       read 105.5 ps at SS and failed the same check (run records Top clock tree held to 15 ps and
       Release 1.0)
   * - R11
     - The banks retire at least 2.8 completions per cycle and the trace carries one event per cycle
       without backpressure, so most events were lost without rule. A 170-bit completion needed three
       writes of the single-port 64-bit ring.
     - serious
     - The trace is a register-selected filter of at most one event per cycle, with a lost-event count
       and a gap marker. A ring entry is a defined 64-bit subset of a completion.
     - ``trace`` (filter off, issues of agent 15, retirements of bank 3, errors with two in one cycle:
       TRACE_LOST reads 1 and the next event carries the gap bit), ``operations`` (issue and retirement
       traces, each partition's completion ring head and its last six entries)
   * - M1
     - Top chains filled near 1,000 flops leave no place for a trace retiming stage in the ECO.
     - minor
     - The top's chains keep at least 100 free places.
     - ``make check-floorplan`` on the placed top (chains of at most 1,000 flops, at least 100 free
       places). The top is not placed in CI, so this is not yet covered
   * - M2
     - The lock-owner rings record a sequence that completions did not carry.
     - minor
     - Completions carry the written value's sequence[18:0], and the band tracks were recounted.
     - ``operations`` (the CAS and LL/SC runs read both lock rings: entries written plus RING_LOST equal
       the successful CAS and SC, and each ring's last six entries match successes)
   * - M3
     - The round trip is 25 or 26 cycles, not 24, so five ORT entries give 3.2 or 3.08 per cycle, a
       margin under 10% over 2.8.
     - minor
     - The loop is counted from the RTL, and the workload run decides between depths 5 and 6.
     - ``workload`` (``FIGURE atomics_per_cycle`` 3.154 at ``ORT_DEPTH`` 5 against 2.8, in the bench
       check of the sign-off run on the top, commit 3688690), model tests
       ``test_planned_depth_meets_the_target`` and ``test_four_entries_miss_the_target``
   * - M4
     - The bank loop used the macro's read time without its derate. 218 ps is 240 ps with the 10%
       typical-view derate, which leaves about 590 ps for wires, multiplexer and adder.
     - minor
     - Budget taken with the derate, and hold buffers on the write data placed after the delta and
       bypass registers.
     - placed timing of the bank loop: not yet covered. ``make ci-flow`` places the checker and reports
       its worst slack, but judges no path
   * - M5
     - With W = 562 um quarter 1 starts at 140.5 um while A1 spans 105 to 190 um, so A1's link pins
       could fall outside their quarter, and the die width was not the sum of its parts.
     - minor
     - W is the sum of columns, partitions and channels, and the agent's link pins lie in a window (61.9
       um with the flow's outline) that lands in its quarter for both R0 and MY copies.
     - ``make check-floorplan`` (agent link pins inside the link window, and on a placed top each link's
       pins in its quarter), and the pin script fails on a window under 40 um. The top is not placed in
       CI, so its quarters are not yet covered
   * - S1
     - Agent 0 swaps in a, then agent 1 swaps in b, and the fabric exchanges the two old values. The sum
       and signature telescope to b - x and H(b) - H(x) and match the readback, although no order lets
       agent 0 see its own new value. Any closed loop of updates cancels, however good H is.
     - serious
     - The response carries the word's update number, the signature is H(value, number), and the
       readback is compared against the final number.
     - ``faults`` (two swaps exchange their old values: compare fail), model tests
       ``test_exchanged_swaps_need_the_version`` and ``test_unversioned_hash_passes_exchanges_only``
   * - S2
     - Mesh outputs are timed from the ``core_clk`` pin. Insertion, clock-to-output and the output path
       have 500 ps in the base but 409 ps in the ECO, so a base at 450 ps passes and the ECO fails by
       41 ps with the clock tree frozen.
     - serious
     - The base is checked with the mesh ports at 473 ps from the mean clock arrival at SS with the
       propagated clock, and the tree is built to the insertion allowance of about 280 ps.
     - ``make flat-timing``, session ``mesh_eco_slow``: with the mesh ports at 473 ps the inputs keep
       13.9 ps and the outputs 145.5 ps of setup slack at SS on the release 1.0 layouts, and the ECO
       revision signs off at +17.2 ps (run records Release 1.0 and ECO revision)
   * - S3
     - After an abort with up to 80 atomics in flight the run went straight to DONE. A delayed old
       fetch-add then reaches a word after the next run's INIT store, so memory changes but the sum
       doesn't, or a late response matches a new request's tag, or a lost one makes every later drain
       time out.
     - serious
     - ABORT drains before DONE, a time-out blocks START until a core reset, a stop grants request
       credits after ``link_up`` rises only once its older requests are performed, and INIT waits for
       all four links.
     - ``review`` (abort with slow requests in flight: DONE with cause abort, an empty fabric and a
       passing next run; drain time-out with old requests: START blocked, core reset, passing next run),
       ``core_reset`` (reset with old requests in the fabric, then a passing run), link model in
       ``make model`` (the variant that grants request credits before old requests are done stops)
   * - S4
     - ``ahb_hresetn`` falls inside the setup window of the edge at which a write launches. The request
       toggle flips while some held address or data flops clear, and the core receives a fresh request
       with mixed contents.
     - serious
     - The bridge's reset asserts only through its synchronized copy and ends with the pin, and an
       access is launched only if the synchronized copy has stayed high for two cycles after its address
       phase.
     - ``ahb_reset`` and ``review`` (AHB reset in each cycle of a write, just before and just after each
       edge: the register holds the old or the new value, as its response says)
   * - S5
     - An agent fetch-adds w, then issues an LL to w while the first is outstanding. The mesh performs
       the LL, then the fetch-add, then the SC, which succeeds and returns x + 5. The agent counts an
       error and uses x as the old value, so sum and signature fail on a legal fabric.
     - serious
     - An LL is issued only when the agent has no outstanding request to the word, and then nothing but
       the SC goes to that word until the SC's response has arrived.
     - ``review`` (the fabric performs each agent's own requests in any order around its LL/SC, with a
       monitor that keeps a writer's own reservation, and the run must pass), model test
       ``test_own_write_between_load_exclusive_and_store_conditional``, link model in ``make model``
       (the variants that issue an LL with a request outstanding to its word, or free the ORT entry at
       the SC's issue, stop)

Release 1.2: spare cells and the TRACE_LOST fix
===============================================

The plan for release 1.2 (spare cells in every level, chains ordered by clock leaf, the measured port
budgets and a metal-only fix of the checker's TRACE_LOST in the ECO revision) was reviewed the same
way, by a reviewer who had no part in it and worked from the requirements, the specification and the
plan. It found the cases below. The reviewer also checked the fix's boolean form against the patched
RTL in every case, reset in the clearing cycle included, the metal-only claim on a dev layout (no
component of 113,642 changed, 13 nets rewired), the tie fanout (30 inputs, no limit set) and the
chain order's effect on chain lengths and on each chain's first and last flop, and found no fault
there.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The spare stage measured reach as a straight line, so a checker register 18.7 um from its group
       by that measure lay 25 um from it along the wires. The TRACE_LOST fix took a group about 20 um
       away and cost bit 0's path 121 ps at SS, not the 10 ps of wire that the plan allowed, which left
       6.6 ps with the 382 ps reset budget.
     - serious
     - Reach is measured along x and y and stated as 30 um in a partition and 100 um in the top. The
       specification gives the measured cost of a fix and names the paths that can take no metal fix
       (the far stream inputs, the bank loop, the top's mesh and trace ports).
     - the spare stage's reach report on every run; the fix's own path check in the metal fix script
       (setup and hold through the new nets at both corners; 100.6 ps of setup left at SS in run
       021C, run record Release 1.2 development)
   * - E2
     - ``make eco`` rebuilds a stale base top as a prerequisite of the ECO top, and the ECO targets'
       exported checker views reached that prerequisite too, so the base top would be laid out against
       the fixed checker without any check seeing it.
     - serious
     - The ECO targets export the fixed checker's views as private variables, which prerequisites do not
       inherit.
     - the base top's stamp of its partition views (``make`` on a touched checker file)
   * - E3
     - The requirements let the ECO carry an RTL patch only if one is needed, and the I/O ECO alone
       needs none. The 2,028 spare cells of the hierarchy might read as cells that serve no function.
     - serious
     - None needed. The TRACE_LOST change is a functional fix asked for in the ECO revision, the only
       revision whose masks are still to be cut, and it keeps the base's RTL and bench as they are.
       Spares serve metal fixes after the masks, which the ECO's 5% of added cells cannot, since added
       cells change every layer.
     - the patch's bench and the equivalence proof against the patched RTL
   * - E4
     - A fix that uses a spare flop wires its ``CLK``, ``SI`` and ``QN`` but leaves ``SE`` tied low, so
       the chain breaks in shift, and the new sink on a clock leaf fails the frozen clock tree check.
     - minor
     - The specification has the fix wire ``SE`` to the chain's scan enable, insert the flop between two
       flops of its own leaf, and list it under the frozen table's exceptions with a reason.
     - ``make scan-shift-eco`` and the sign-off frozen check, when a fix uses a spare flop (none does in
       release 1.2)
   * - E5
     - The patch's bench tested one and two losses only, so a clear that kept bits 2 and up, or a count
       held to two bits, passed.
     - minor
     - The bench adds three losses in one cycle and a count of seven cleared in a loss's cycle. A
       counter that keeps bits 2 and up on a clear now fails four reads.
     - ``make trace-lost-bench``
   * - E6
     - "No loss is missed" overstates the rule: losses between a read and the clear that follows are
       counted and then cleared, and the two counters count different events.
     - minor
     - The interface row states the rule as the top's: a loss in the cycle of a clear is counted.
     - none needed beyond the wording
   * - E7
     - The ECO top's sign-off ran its bench on the base checker's RTL.
     - minor
     - The ECO top's design description names the patched RTL and bench.
     - the ECO top's bench and gate simulation in sign-off
   * - E8
     - With spares and the chain order, the base checker's worst setup in the flow's own timing fell to
       -0.5 ps, on the stream inputs.
     - minor
     - The measured budgets give the stream inputs their real arrivals, and the checker holds +14.1 ps
       in the flow's timing on the dev layout.
     - sign-off slack of aex_checker in the release run

Release 1.3: the request stage in the link layer
================================================

The plan for release 1.3 moves the pool base add off the crossing from each agent partition to its
link layer: the link layer registers the partition's request, valid and response credit as they
arrive and adds the base in the next cycle (see the specification's Request stage section). It was
reviewed the same way, by a reviewer who had no part in it, given the requirements, the
specification and the plan for the change, with the drafted RTL to read. The reviewer worked each
case below by hand, edge by edge, and ran no simulation. Cases that hold are listed as well, with
what was worked.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - BASE written during a run, and around a core reset. A configuration write during a run is
       refused, so stores and RUN operations always see the BASE of their run, with one edge of margin
       where there were two. After a READBACK time-out a BASE write in the first DONE cycle now meets a
       load granted one edge earlier than before. Such loads lie outside the pool and change no word.
     - minor
     - The specification's Request stage section states which BASE a request takes and the window
       after a time-out.
     - wording; the ``operations`` run's refused register writes
   * - L2
     - INIT and READBACK addresses through the stage, with a carry out of the low 12 bits (BASE
       0xFFFF_FFFF_FFF8 and w = 511 give 0x0000_0000_0FF0), their order, and a request in the stage at
       a core reset. Holds: the add is unchanged, the stage keeps order, and ``link_up`` falls on the
       edge that would drop it.
     - none
     - none needed
     - every run's INIT and READBACK, whose random BASE sets the low bits so that offsets carry, and the ``core_reset`` runs
   * - L3
     - The ORT loop becomes 26 cycles (27 with a buffer wait), so the specification's 25-cycle loop and
       rate table are wrong. The bound at depth 5 falls from 3.20 to 3.08 (2.96 at 27).
     - minor
     - Latency and throughput, the model's timing and its table give the 26 and 27-cycle figures.
     - ``make test-model``; the bench's ``FIGURE atomics_per_cycle`` 3.064 on the stage's RTL
   * - L4
     - The response credit takes one more cycle to the stop. The response buffer's loop becomes 6 + s
       cycles, so a stop with a turnaround s of 5 limits a link to 8 / 11 = 0.73 responses per cycle,
       below the 0.8 that the specification claimed for s up to 5. The bench's stop has s = 1.
     - minor
     - Derived sizes states the 6 + s loop: full rate for s up to 2, at least 0.8 for s up to 4.
     - the specification's figure; the bench stop at s = 1 is not limited
   * - L5
     - The request credit loop grows from 7 to 8 cycles with the test fabric. It still carries one
       request per cycle on each link against the 0.77 that depth 5 needs.
     - minor
     - Derived sizes states the loop.
     - the workload run's rate
   * - L6
     - The bank update within 10 cycles of the response port. Holds: no stage lies on the response
       or completion path.
     - none
     - none needed
     - the bench's ``FIGURE completion_update_cycle_bound`` (8 on the stage's RTL)
   * - L7
     - The ECO revision. The stage is a base change (632 new flops would exceed the ECO's 5% and need
       new clock leaves), so both top revisions are laid out and signed off again. Ports and port flops
       are unchanged, so the ECO script and its frozen table still apply.
     - note
     - Release 1.3 rebuilds the base and runs the ECO on it.
     - the release run's sign-off of aex_top and aex_top_eco
   * - L8
     - Resets. At C+4 the stage and the port flops drop whatever they hold, and the agent partitions
       reset at C+5. No stale request leaves, because ``link_up`` stays low for 17 cycles.
     - none
     - none needed
     - ``core_reset`` runs and ``make reset-sim``
   * - L9
     - The drafted stage kept the offset's 36 unused upper bits (36 registers per link that drive
       nothing) and gave its valid and credit a reset that the ``link_up`` gate already makes
       redundant, a change that no test could observe.
     - minor
     - The stage keeps only the 156 data bits that the port uses, and has no reset (158 registers per
       link, 632 in all).
     - synthesis register counts; the reset bench of the top
   * - L10
     - An unreset data stage could carry X to a control output after reset. Holds: the agent's request
       data resets to 0 and no control output depends on the data stage.
     - none
     - none needed
     - ``make reset-sim``
