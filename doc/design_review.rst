============================
Ashbourne-AEX design review
============================

The plan was reviewed against the requirements before design work, by reviewers who had no part in
it. They worked concrete cases through it by reading and calculation and reported only faults that
they could show. A second review of the plan added five cases (S1 to S5). Every fix below is part of
the Ashbourne-AEX specification.

Bench runs are named as they are selected, by ``+test=NAME``. Checks that are not bench runs are named
by what they measure.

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
     - ``core_reset`` (mid-traffic and in every phase, then a clean run), ``stress``, link messages
       model
   * - R2
     - A write in the first cycle after ``ahb_hresetn`` rose was wiped by the bridge's synchronized
       reset and still answered OKAY. A short AHB reset during a ring read let a stale acknowledge end
       the next access, and a short core reset let a write answered ERROR take effect.
     - serious
     - The bridge's reset ends with the pin. Toggle handshake with a flush after an AHB reset and a
       16-cycle ready window after a core reset. An access that meets a core reset gets ERROR and
       leaves no effect. Minimum reset lengths and every overlap's outcome are specified.
     - ``ahb_reset``, ``core_reset``, ``core_sweep``, ``both_resets``
   * - R3
     - With every agent on one word, one bank retires one completion per cycle against about 3.2
       arriving. A 4-deep queue overflowed in about 7 cycles, and a correct fabric failed the compare.
     - serious
     - Credits per stream and bank from the checker's queues. A completion without credit waits in
       stage 1, the response buffer stops emptying and response credits are held back. The hot-word
       rate is one per cycle.
     - ``contention`` (no loss, ``FIGURE hot_word_completions_per_cycle``), bank pipeline model
   * - R4
     - A response with a corrupted agent field leaves another agent's ORT entry busy for ever. The drain
       never ends, no result or ``irq`` appears and the rings can't be read.
     - serious
     - ABORT, drain and readback time limits, DONE with the cause and the stuck agent and tag in
       STUCK, and ring reads whenever no run is active.
     - ``faults`` (dropped response, wrong tag, dropped readback load), ``review`` (abort)
   * - R5
     - At power-up the run controller is idle and the agent and bank clock gates are closed, so ORT,
       reservation and bank valid bits keep unknown values, which reach ``mesh<n>_req_valid``.
     - serious
     - Every clock gate's enable is forced on while its domain's reset is asserted.
     - four-state reset simulation (awaited), ``core_reset`` and ``both_resets`` run from a random
       start state
   * - R6
     - An LL reads v0, another agent swaps the word, and the fabric wrongly lets the SC succeed and
       returns the swap's value as old. The deltas telescope, and sum and signature both match. A CAS
       whose success is taken from the fabric's status fails the same way.
     - serious
     - The reservation keeps the LL's value, which is the SC's old value, and a successful SC that
       returns another old value is an error. CAS success is the agent's own and a disagreeing status
       is an error. Nothing else goes to the reserved word before the SC.
     - ``faults`` (false SC success, wrong CAS status)
   * - R7
     - Keeping the last value seen of every word for every agent takes 512 x 64 bits per agent, 131
       Kbit per partition, about 6.5 times its cell budget.
     - serious
     - A four-entry {word, value} table per agent, filled from its own responses.
     - agent cell count at first synthesis (awaited), CAS successes in ``operations`` and
       ``contention``
   * - R8
     - A shift-and-add hash is multiplication by a constant, so the signature is a multiple of the sum
       and a fetch-add's wrong old value passes. A sparse xor-shift let a stale old value pass in 10,000
       of 10,000 trials and a random one about once in 600.
     - serious
     - H is built from add-rotate-xor rounds, nonlinear under both XOR and addition. The specification
       states the property and the measured escape rate.
     - ``faults`` (stale old value on a fetch-add), reference model escape-rate test
   * - R9
     - The cores were sized at exactly the utilization targets from cell area alone. Hold buffers at
       about 724 live macro inputs, taps, shift-mode hold buffers and 8% growth to routing take the
       checker to 57.5% and the agent to 59.6%, after the outline is frozen.
     - serious
     - Each core is sized from the first synthesis's area after scan plus those items, and a trial
       place and route confirms it before RTL freeze.
     - routed utilization from the project's script at the first full pass (awaited)
   * - R10
     - 40 ps inside partitions and 60 ps for spine and mismatch used the whole 100 ps skew limit, with
       nothing for the 5% derates on about 250 ps of unshared insertion (about 25 ps) or for the top's
       own clusters.
     - serious
     - 30 ps inside partitions, 40 ps for spine, top clusters and mismatch, 30 ps in hand, measured
       over every core-domain register at SS and FF.
     - flat-timing script's skew figure at SS and FF (awaited)
   * - R11
     - The banks retire at least 2.8 completions per cycle and the trace carries one event per cycle
       without backpressure, so most events were lost without rule. A 170-bit completion needed three
       writes of the single-port 64-bit ring.
     - serious
     - The trace is a register-selected filter of at most one event per cycle, with a lost-event count
       and a gap marker. A ring entry is a defined 64-bit subset of a completion.
     - ``trace`` (each filter, forced collision), ``operations`` (completion ring readback)
   * - M1
     - Top chains filled near 1,000 flops leave no place for a trace retiming stage in the ECO.
     - minor
     - The top's chains keep at least 100 free places.
     - chain report at the first full pass (awaited)
   * - M2
     - The lock-owner rings record a sequence that completions did not carry.
     - minor
     - Completions carry the written value's sequence[18:0], and the band tracks were recounted.
     - ``operations`` (lock ring readback)
   * - M3
     - The round trip is 25 or 26 cycles, not 24, so five ORT entries give 3.2 or 3.08 per cycle, a
       margin under 10% over 2.8.
     - minor
     - The loop is counted from the RTL, and the workload run decides between depths 5 and 6.
     - ``workload`` (``FIGURE atomics_per_cycle``)
   * - M4
     - The bank loop used the macro's read time without its derate. 218 ps is 240 ps with the 10%
       typical-view derate, which leaves about 590 ps for wires, multiplexer and adder.
     - minor
     - Budget taken with the derate, and hold buffers on the write data placed after the delta and
       bypass registers.
     - placed timing of the bank loop in the checker's flow run (awaited)
   * - M5
     - With W = 562 um quarter 1 starts at 140.5 um while A1 spans 105 to 190 um, so A1's link pins
       could fall outside their quarter, and the die width was not the sum of its parts.
     - minor
     - W is the sum of columns, partitions and channels, and the agent's link pins lie in a window of
       about 50 um that lands in its quarter for both R0 and MY copies.
     - CI floorplan check (pins within their quarter windows)
   * - S1
     - Agent 0 swaps in a, then agent 1 swaps in b, and the fabric exchanges the two old values. The sum
       and signature telescope to b - x and H(b) - H(x) and match the readback, although no order lets
       agent 0 see its own new value. Any closed loop of updates cancels, however good H is.
     - serious
     - The response carries the word's update number, the signature is H(value, number), and the
       readback is compared against the final number.
     - ``faults`` (exchanged swap old values), reference model escape-rate test
   * - S2
     - Mesh outputs are timed from the ``core_clk`` pin. Insertion, clock-to-output and the output path
       have 500 ps in the base but 409 ps in the ECO, so a base at 450 ps passes and the ECO fails by
       41 ps with the clock tree frozen.
     - serious
     - The base is checked with the mesh ports at 473 ps from the mean clock arrival at SS with the
       propagated clock, and the tree is built to the insertion allowance of about 280 ps.
     - base mesh-port check at 473 ps in the top's flow run (awaited)
   * - S3
     - After an abort with up to 80 atomics in flight the run went straight to DONE. A delayed old
       fetch-add then reaches a word after the next run's INIT store, so memory changes but the sum
       doesn't, or a late response matches a new request's tag, or a lost one makes every later drain
       time out.
     - serious
     - ABORT drains before DONE, a time-out blocks START until a core reset, a stop grants request
       credits after ``link_up`` rises only once its older requests are performed, and INIT waits for
       all four links.
     - ``review`` (abort with slow requests, time-out with old requests then reset and run)
   * - S4
     - ``ahb_hresetn`` falls inside the setup window of the edge at which a write launches. The request
       toggle flips while some held address or data flops clear, and the core receives a fresh request
       with mixed contents.
     - serious
     - The bridge's reset asserts only through its synchronized copy and ends with the pin, and an access
       is launched only if the synchronized copy has stayed high for two cycles after its address
       phase.
     - ``ahb_reset``, ``review`` (AHB reset beside a write's launch edges)
   * - S5
     - An agent fetch-adds w, then issues an LL to w while the first is outstanding. The mesh performs
       the LL, then the fetch-add, then the SC, which succeeds and returns x + 5. The agent counts an
       error and uses x as the old value, so sum and signature fail on a legal fabric.
     - serious
     - An LL is issued only when the agent has no outstanding request to the word, and then nothing but
       the SC goes to that word until the SC's response has arrived.
     - ``review`` (fabric reorders an agent's own requests around LL/SC)
