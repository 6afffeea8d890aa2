===========================
Ashbourne-AEX specification
===========================

Design
======

Ashbourne-AEX is the atomic-operation contention exerciser of the fabric-validation die.
Sixteen agents issue fetch-add, swap, compare-and-swap (CAS) and load-exclusive/store-conditional
(LL/SC) to a pool of 512 hot 64-bit words through four credited links to the coherent mesh.
A checker keeps, for every word, the sum of all changes made to it and a signature of its values.
At the end of a run every word is read back. It must equal its initial value plus its sum, and its
signature must match, which shows that the word's history has one legal order.

In normal operation software configures the agents and the top over the AHB-Lite port and writes
START. The run controller then clears the checker's banks, stores the initial values, lets every
agent issue its configured number of operations, waits until all of them have completed and
retired, reads the 512 words back and compares them. The result goes to status registers and
``irq`` is raised. Software then reads the result and the error counters and, if it wishes, the
completion and lock-owner rings.

The block is built in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) as a top with five hardened partitions,
in a strip of about 6:1 between the mesh stop row to the north and the debug funnel to the south.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Core clock
     - 1.1 GHz (0.909 ns)
   * - Agents
     - 16, four in each of four agent partitions
   * - Hot words
     - 512 of 64 bits, in four checker banks
   * - Outstanding requests per agent
     - ``ORT_DEPTH`` = 5 (see `Latency and throughput`_)
   * - Sustained rate
     - at least 2.8 completions retired per cycle (3.1 G atomics/s)
   * - Response to bank update
     - 8 cycles without contention, 10 at most
   * - Size
     - about 158,000 cells at trial synthesis and 14 SRAM macros

Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 15 13 18 17 14 23

   * - Level
     - Module
     - Instances
     - Trial synthesis
     - Cells limit
     - Macros
   * - top
     - ``aex_top``
     - 1
     - 7,335 cells of its own, 2,758 registers
     - 20,000
     - none
   * - agent partition
     - ``aex_agent``
     - ``u_agent0`` to ``u_agent3``
     - 30,037 cells, 6,496 registers each
     - 40,000
     - 1 x ``fakeram_256x64`` (completion ring)
   * - checker partition
     - ``aex_checker``
     - ``u_checker``
     - about 31,000 cells, 14,351 registers
     - 48,000
     - 8 x ``fakeregfile_128x64`` (banks), 2 x ``fakeram7_256x32`` (lock-owner rings)

The plan estimated 10,000 cells for the top, 20,000 per agent partition and 24,000 for the checker,
114,000 in all. Trial synthesis gives about 158,000, and we size the floorplan from it (see
`Partition cores`_). The cells limits are those of the locked sign-off limits, twice the plan's
estimates, and a synthesized netlist may reach 1.5 times its limit.

Every macro sits behind a wrapper: ``aex_sram_bank`` (``fakeregfile_128x64``), ``aex_sram_ring``
(``fakeram7_256x32``) and ``aex_sram_ring64`` (``fakeram_256x64``). Clock gates sit behind
``aex_clock_gate``, synchronizers behind ``aex_sync`` and the core reset synchronizer behind
``aex_reset_sync``. The four agent partitions are one hardened block, instantiated without parameter
overrides. Each instance takes its number p from the ``part_id`` strap and holds the global agents
4p to 4p+3.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 0.909 ns
     - 10 ns
     - everything but the AHB-Lite bridge
   * - ``ahb_hclk``
     - ``ahb_hclk``
     - 2.5 ns, asynchronous to ``core_clk``
     - 10 ns
     - the AHB-Lite bridge

Every level has the modes ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1
and every clock gate passes the clock, because its test enable is ``scan_en``. No clock is divided or
generated inside the block, so every port runs on one of the two pin clocks.

The two domains meet only between the bridge and the top's register master. Toward the core go a
request toggle, a flush request and the held address, write flag and write data. Toward the bridge go
an acknowledge toggle, a flush acknowledge, the response, a core-ready level and the interrupt
request. Every control signal enters its new domain through a two-flop ``aex_sync``. The core side
takes the held request only after it has seen the request toggle unchanged on two consecutive samples,
and the bridge takes the response after the acknowledge toggle has passed its synchronizer. Held data
is written before its toggle flips and stays unchanged until the other side has answered, so it is
stable when taken.

Resets
======

Both resets are active low. Inside every level all resets are synchronous, because ASAP7's scan flops
have no asynchronous reset. Every clock gate has its enable forced to 1 while its domain's reset is
asserted, so gated flops take their reset values too. Datapath registers that need no reset value
(queue slots, ORT fields, hash stages) have none. SRAM contents are never reset.

Core reset
----------

``core_rst_n`` is asynchronous at the pin. In the top it passes ``aex_reset_sync`` (two flops) and
then two pipeline stages, with one copy for each of the 11 destinations: the four agent partitions,
the checker, the four link layers, the run controller with the register master, and the trace
filter. All copies have the same latency. Each agent partition registers its copy once more on entry,
so that its own reset tree has a whole cycle, and so the agent partitions enter and leave reset one edge
after the top's own logic and the checker. In ``test_mode`` the synchronizer passes the pin straight
through.

If the synchronizer first samples the pin low at edge C, the flops of the top and the checker take
their reset values at edge C+4 and those of the agent partitions at edge C+5 (one edge later each when
the first sample goes metastable). If it first samples the pin high again at edge D, the top and the
checker run normally from edge D+4 and the agent partitions from edge D+5. Nothing reaches an agent
partition in the edge between. ``link_up`` and the register master wait 16 cycles after the release,
the phase is IDLE, and the checker holds no completion whose credit it could return.

A core reset alone does the following.

- Every core-domain register takes its reset value. The phase is IDLE, the cause is none, START is no
  longer blocked, configuration registers hold their reset values and counters are zero. ORTs,
  reservations, CAS tables, response buffers, completion pipelines, queues and bank pipelines are
  empty. Request and response credit counts are zero, and stream credit counts are back at
  ``BANK_QUEUE_DEPTH``.
- SRAM contents are kept. The next run's CLEAR zeroes the banks. Ring heads return to 0, so ring
  entries written before the reset stay readable until they are overwritten.
- Every ``mesh<n>_link_up`` falls with the reset and rises again 17 cycles after the reset ends (see
  `Link`_). While it is low the link sends no request and no response credit, and it drops every
  credit and response that reaches its pins.
- The register master answers every access with ERROR from the reset until 16 cycles after it ends,
  and tells the bridge through its core-ready level (see `Registers`_).
- The ``ahb_hclk`` domain keeps running and is not reset. ``irq`` falls within three
  ``ahb_hclk`` cycles of the reset edge, because the pending interrupt is cleared.
- Requests that the block issued before the reset may still be performed by the stops afterwards.
  After ``link_up`` rises a stop grants request credits only once all of them have been performed, so
  the next run's INIT stores follow every old request.

AHB reset
---------

``ahb_hresetn`` may fall at any time and rises synchronously to ``ahb_hclk``, as AHB-Lite requires.
The bridge's reset is the pin OR its two-flop synchronized copy. It therefore asserts only through
the synchronized copy, on a clean edge, and ends at once with the pin, so the bridge takes an address
phase in the first cycle after release. Both points answer the second review's case on an
asynchronous assertion that meets a launching write.

If the pin is first sampled low at edge R, the bridge's flops take their reset values at edge R+2
(R+3 when metastable). An AHB reset alone does the following.

- The bridge returns to idle with ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY, its request toggle
  returns to 0 and ``irq`` is low until the interrupt request is seen again.
- The core domain is not reset. A run goes on, and no register changes.
- An access that was launched to the core before the reset may still be performed there. Its
  response is discarded, and the AHB master, whose transfer the reset ended, sees none.
- After release the bridge holds its flush request until the core side has acknowledged it and
  dropped the acknowledge again. During the flush the core side drops any request from before the
  reset and sets its acknowledge toggle equal to the request toggle. The bridge launches no access
  until the flush has ended, so an address phase in the first cycle after release is taken and waits
  with ``ahb_hreadyout`` low.

Both resets together
--------------------

Each domain behaves as if reset alone, and the order and overlap of the two resets are free. An access
that the bridge takes while the core domain is in reset, or not yet ready after it, is answered with
ERROR and has no effect.

Minimum reset lengths
---------------------

``core_rst_n`` must be low across three rising edges of ``core_clk`` (3 cycles, 2.73 ns). The first
edge may go metastable, so the synchronizer captures at least two clean low samples, and every
destination sees at least two reset cycles. Two are needed, and enough, for the following reasons.

- Flops reset synchronously in one cycle.
- Each agent partition registers its reset once more, so it resets one edge after the top and the
  checker. With a single reset cycle the top and the checker would leave reset on the edge at which the
  agent partitions first reset, and would sample the agent partitions' outputs while those still held
  their start-up values. With two, every agent partition output holds its reset value an edge before
  the top and the checker leave reset.
- Each clock gate's enable is forced by the same reset as its flops. The gate's latch is transparent
  while the clock is low, so the first reset edge already reaches the gated flops.
- The reset pipeline and the agent partitions' entry registers delay the reset but never shorten it.
- The link handshake and the register handshake are cleared after the release. ``link_up`` stays low
  for 17 cycles, the register master refuses accesses for 16 cycles, and the bridge sees core-ready
  low for at least 18 ``core_clk`` cycles (16.4 ns, more than six ``ahb_hclk`` cycles), which its
  synchronizer can't miss.

``ahb_hresetn`` must be low across four rising edges of ``ahb_hclk`` (4 cycles, 10 ns). The
bridge's reset asserts only through the two-flop synchronized copy, so with a clean first sample the
copy is low after the second edge and the bridge's flops take their reset values on the third. The
first edge may go metastable, which delays both by one edge, so the fourth edge is needed. The flush
after the release needs no extra length.

The figures below are those of the RTL. The bench runs each reset at its minimum length.

.. list-table:: Reset figures
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - ``core_rst_n`` minimum low time
     - 3 ``core_clk`` cycles
   * - Pin first sampled low at edge C to the reset of every core flop
     - top and checker at C+4, agent partitions at C+5 (one edge later each if the first sample
       goes metastable)
   * - Pin first sampled high at edge D to ``mesh<n>_link_up`` high
     - D+20
   * - Pin first sampled high at edge D to the first register access accepted
     - D+20, and the bridge sees core-ready two ``ahb_hclk`` edges later
   * - ``ahb_hresetn`` minimum low time
     - 4 ``ahb_hclk`` cycles
   * - Release of ``ahb_hresetn`` to the end of the bridge's flush
     - 5 to 7 ``ahb_hclk`` cycles

Function
========

Agents
------

Each agent has an operation generator, an outstanding-request table (ORT) of ``ORT_DEPTH`` entries, a
reservation and a CAS value table. The partition's request arbiter grants one agent per cycle,
round-robin from the agent after the last grant, against a request credit of its link. Every request
carries the global agent number and the ORT index as its tag, and its entry is allocated at the
grant. Each agent builds its next request in a one-entry request slot, which asks for the grant
while the agent has a free ORT entry. The agent draws only while the slot is empty, so with a full ORT
one drawn request waits in the slot.

The generator is a 32-bit Galois LFSR with the polynomial x^32 + x^22 + x^2 + x + 1. Each step shifts
the state one place toward bit 0 and, when the bit shifted out is 1, inverts the state bits that are set
in 0x80200003. The LFSR is advanced 32 steps for every draw in RUN, issued or skipped (see below). CLEAR
loads it with SEED, or with {28'h9E3779B, agent number} when SEED is 0. A draw takes the fields below
from the state before its 32 steps, so a run's first draw uses the loaded seed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State bits
     - Use
   * - [2:0]
     - MIX slot, whose 3-bit code selects the operation
   * - [11:3]
     - word offset: word = (base + (offset AND mask)) mod 512, base and mask from WORDS
   * - [19:12]
     - fetch-add addend, with 0 replaced by 1
   * - [21:20]
     - CAS table entry

Slot codes are 0 fetch-add, 1 swap, 2 CAS, 3 LL/SC pair, 4 load, and 5 to 7 fetch-add. MIX resets to
0x888688, whose slots 0 to 7 are fetch-add, swap, CAS, LL/SC, fetch-add, swap, CAS and load.

A value is {owner[63:59], sequence[58:24], count[23:0]}. Swap, CAS and SC write {agent, sequence, 0}
with the agent's own 35-bit sequence counter, which is 1 after CLEAR and rises by one with every swap,
CAS and SC issued. Fetch-add adds 1 to 255 to the count. The initial value of word w is {16, w, 0}.
Owner 16 belongs to no agent. `Derived sizes`_ gives the longest run in which no value repeats.

A CAS takes its word and compare value from the CAS table entry that the LFSR picks. The table holds
four {word, value} pairs, one entry per word, each the value that one of the agent's own RUN responses
left in its word. A response counted in STATUS_ERRORS leaves nothing in the table. A response to a
word already in the table refreshes that word's entry, and one to another word replaces the entry at
a round-robin pointer, which then moves on. When the picked entry is empty, the CAS goes to the drawn
word with that word's initial value as compare, and it locks no entry. The table is cleared at CLEAR. CAS success is the
agent's own (old == compare), and a fabric status that disagrees is counted in CAS_ERRORS.

The ORT keeps only a CAS's table index, and the compare value for its response is read from the entry
again. An entry is therefore locked from the draw that puts a CAS from it into the request slot until
that CAS's response has released its ORT entry. The lock counts every such CAS that is waiting or
outstanding. A response that would refresh or replace a locked entry is dropped, and the entry keeps
its older value. The pointer moves on after a dropped replacement all the same. A CAS drawn from a
locked entry is issued as usual with the older value, and a CAS's own response can refresh its entry
when no other CAS holds it.

Dropping these updates is a deliberate choice. Sums, signatures and the compare stay correct, because
each CAS is judged against the compare value that it sent, but fewer CAS succeed. In the workload run
with seed 1, for example, agent 15 issues six CAS to word 143 from one entry in close succession. The
first succeeds, but its refresh is dropped because the second already waits in the slot, and the other
five send the stale value and fail.

LL and SC follow these rules, which settle the second review's case on an agent's own request falling
between its LL and SC.

- An agent issues an LL to word w only when it has no outstanding request to w and no LL/SC pair in
  progress.
- It issues the SC only after the LL's response has arrived with status OK. The reservation then holds
  {w, the LL's value}. An LL answered with FAIL or ERROR ends the pair without an SC.
- From the LL until the SC's response has arrived, the agent issues nothing else to w. Other words are
  issued as usual.
- SC success is the fabric's status. The SC's old value is the reservation's value, and a successful
  SC whose response carries another old value is counted in SC_ERRORS.

So no write of the agent's own can fall between its LL and its SC, whatever order the fabric gives
the agent's requests.

A draw that these rules hold back is skipped, not kept. In RUN the agent takes one draw in every
cycle in which its request slot is empty and no SC is due. A draw that passes fills the slot, and one
that is held back is dropped, so a blocked agent skips one draw per cycle and the LFSR moves on each
time. The following draws are skipped.

- An LL while a pair is in progress, from the LL's draw until the SC's response or the LL's failing
  response has arrived, or while the agent has a busy ORT entry for its word.
- Any other operation while a pair is in progress and its word is the reserved word. For a CAS this is
  the word of its table entry, or the drawn word when the entry is empty.

Every other draw is issued, in the order of the draws. A locked CAS table entry holds back no draw.

ISSUED counts every request granted in RUN, an LL and its SC as two, and OP_COUNT is compared with it.
A skipped draw is never issued, so it counts toward neither. Once ISSUED has reached OP_COUNT the
agent skips every draw, but it still issues the SC of a pair it has started, so ISSUED ends at
OP_COUNT or OP_COUNT + 1.

In INIT, agent a of partition p stores the initial value of words 128p + 4i + a for i = 0 to 31,
so each partition stores 128 words through its own link. In READBACK, agent a of partition 1 loads
words 4i + a and agent a of partition 2 loads words 256 + 4i + a, for i = 0 to 63. Partitions 0 and 3
load nothing.

A response names its agent and tag. One whose agent is not in the partition, or whose tag names an
empty ORT entry, is dropped and counted in DROPPED. Status FAIL is legal only for CAS and SC. A FAIL
for any other operation, or an ERROR, is counted in STATUS_ERRORS, and `Completions`_ gives what its
completion carries.

Link
----

Each link layer holds the port flops of its mesh link, at the pins, and brings the link up. The agent
partition behind it holds the request credit count, the response buffer and the response credits.

- The request credit count is 8 bits. It restarts at zero while ``link_up`` is low. The partition
  sends at most one request per cycle, and only against a credit.
- The response buffer holds ``RSP_BUFFER_DEPTH`` = 8 responses. After ``link_up`` rises the partition
  grants 8 response credits, then one for every response taken from the buffer. An empty buffer
  passes the input register straight to the completion pipeline.
- The link registers the partition's request, valid and response credit in its partition stage as
  they arrive, and in the next cycle adds the word's byte offset (8w) to BASE on the way to the port
  flops (see `Request stage`_).

``mesh<n>_link_up`` follows these rules, which answer the first review's case of a core reset in
mid-run.

- It is low while the core domain is in reset and for 17 cycles after, then high until the next core
  reset. The 16 counted cycles cover the partitions' own reset stages.
- While it is low the stop sends nothing, counts no credits and discards responses to requests issued
  before. The block sends no request and no response credit, and drops every credit and response that
  reaches its pins.
- After a core reset of the minimum length it stays low for at least 18 cycles at the pin. Every
  credit and response that the stop sent before it saw ``link_up`` fall must reach the block's pins
  within that time, so that none is counted after ``link_up`` rises (see `Protocol models`_).
- When it rises both sides restart their credit counts at zero. The block grants its 8 response
  credits in the following cycles, one per cycle. The stop grants request credits only once every
  request that it took before the reset has been performed, so old requests can't change a word after
  the next INIT (second review's case 3).

Request stage
-------------

Since release 1.3 each link layer registers the agent partition's ``req_valid``, ``req_data`` and
``rsp_credit`` as they arrive, with no logic between the partition pin and these registers, and adds
the base in the next cycle, between them and the port flops. Up to release 1.2 the add sat on the
crossing itself. A 12-bit add whose carry selects the upper base bits made each run of address bits
arrive at its own time, so the top's worst setup path at SS (+7.2 ps in release 1.2, agent 3's
``req_data`` into link 3's port flop) was a crossing that the agent's output budget could not bound
with one figure per group (up to 287 ps beyond the plan's 382 ps on ``req_data[10:12]``).

We weighed three places for the add.

- A stage in the link layer (chosen). The partitions and their pins are unchanged. It costs one
  cycle on the request path, 158 registers per link (632 in the top, since the offset's 36 unused
  upper bits are not staged) and about 0.9 mW, and the rate bound falls from 3.20 to 3.08 per cycle
  at ``ORT_DEPTH`` = 5, which keeps 6% over 2.8 with the response waiting a cycle (see `Latency and
  throughput`_).
- The agent holds BASE and adds it before its request register. There is no added latency, but every
  agent partition takes 48 more input pins, and the add lands on the agent's arbiter-to-port path.
- The add stays on the crossing, with a budget for each run of address bits. Those budgets would
  follow the layout, not the interface.

The stage has no reset. The port flops take its valid and credit only while ``link_up`` is high, and
``link_up`` stays low for 17 cycles after a core reset, so a request or credit in the stage when the
reset asserts is dropped like one in the port flops. BASE reaches the add through the link's own
copy, as before, so a request takes the BASE value held one cycle after it leaves the partition.
A configuration write during a run is refused (see the interface's register rules), so only a load
granted in the first cycle of DONE after a READBACK time-out can meet a new BASE, one grant edge
earlier than before, and it lies outside the pool.

Completions
-----------

The agent partition builds a completion for every response that matches an ORT entry, including INIT
stores and READBACK loads, so that the checker can count them. The response carries the word's update
number before the operation (its version), which is 0 after a plain store and rises by one with every
write by fetch-add, swap, successful CAS and successful SC. The signature of a completion is
H(new, n_new) - H(old, n_old) mod 2^64, with H defined in `Hash H`_. Because every update's signature
ties its values to consecutive update numbers, a closed loop of exchanged old values no longer cancels
(second review's case 1).

.. list-table:: Contributions of each operation
   :header-rows: 1
   :widths: 24 22 22 12 20

   * - Operation
     - old, n_old
     - new, n_new
     - Delta
     - Success bit
   * - fetch-add
     - response old, version
     - old + addend, version + 1
     - addend
     - 1
   * - swap
     - response old, version
     - operand, version + 1
     - new - old
     - 1
   * - CAS, successful
     - response old, version
     - operand, version + 1
     - new - old
     - 1 (old == compare)
   * - SC, successful
     - reservation value, version
     - operand, version + 1
     - new - old
     - 1 (status OK)
   * - READBACK load, whatever its status
     - initial value, 0
     - response old, version
     - new - old
     - 1, or 0 for FAIL or ERROR status
   * - load, LL, INIT store, failed CAS, failed SC, and any other operation with FAIL or ERROR status
     - no contribution
     - no contribution
     - 0
     - 0 for failed CAS and SC and for FAIL or ERROR status, else 1

An operation that writes nothing hashes one value and version twice, so its signature is exactly
zero. Stores appear only in INIT, where they set the version to 0, so each word's updates in RUN
telescope from {initial value, 0} to its final value and version.

The completion pipeline takes three cycles (see `Latency and throughput`_). A completion whose bank
has no stream credit waits in the stage-1 register, and so does one that meets a ring read. The
response buffer then stops being emptied and response credits are held back, so nothing is ever
dropped. Each partition keeps one stream credit count per bank, ``BANK_QUEUE_DEPTH`` = 4 at reset,
taken when a completion leaves stage 1 and returned by each ``cmp_credit`` pulse.

Every completion leaving stage 1 also writes one 64-bit entry, a defined subset of the completion, to
the partition's completion ring at its head, from the stage-2 register in the next cycle. The ring
holds the last 256 entries and is read through registers while no run is active. A ring read holds
stage 1 for one cycle, so that the single-port ring has no write in the cycle of the read.

Checker
-------

Four ingress registers (cycle 4) feed a router with one queue for every stream and bank pair (16
queues of ``BANK_QUEUE_DEPTH`` = 4 entries, written in cycle 5) and a round-robin arbiter per bank
(cycle 6), which pops the granted queue and returns the stream's credit from a register. A busy bank
stalls only the streams whose completions go to it, and the router itself never blocks.

Bank b holds the words whose bits [1:0] are b, at row word[8:2], in two ``fakeregfile_128x64``: one
for sums and one for signatures. A bank retires one completion per cycle.

- B1 (cycle 7) sends the row to both macros' read ports and reads the granted queue slot. It compares
  the row with the update in B2 and registers the bypass select, so the loop of B2 holds no
  comparator.
- B2 (cycle 8) takes the macro's read data, or the previous update's result when the previous cycle
  wrote the same row, adds delta and signature, and writes both macros.
- A READBACK completion writes nothing. In cycle 9 its word passes when the stored sum equals its
  delta and the stored signature equals its signature.

The macro makes a write at edge e visible to a read at edge e+1. Two updates to one row in consecutive
cycles are the only case that the macro doesn't cover, and the one-deep bypass covers it.

CLEAR zeroes one row of every bank per cycle, 128 cycles in all. The checker counts failed CAS and SC
of each agent (FAILED, taken at the ingress registers), completions retired in RUN and DRAIN (RETIRED)
and the words compared. It keeps the mismatch count and the first failing word, the lowest bank first
when several fail in one cycle.

The two lock-owner rings record successful CAS and SC completions as {word, agent, sequence[18:0]},
ring 0 those of banks 0 and 1 and ring 1 those of banks 2 and 3. Each ring writes one entry per cycle
from a two-entry queue. The interface description, section Where requests meet, gives which entries a
full queue loses.

Run controller
--------------

.. list-table:: Run phases
   :header-rows: 1
   :widths: 14 43 43

   * - Phase
     - Work
     - Next phase
   * - IDLE (0)
     - none
     - CLEAR on an accepted START
   * - CLEAR (1)
     - counters, CAS tables, reservations and sequence counters cleared, LFSRs loaded, banks zeroed
     - INIT when the checker's clear is done and all four links are up
   * - INIT (2)
     - 512 stores of the initial values, 128 per link
     - RUN when every partition's INIT is done and the checker is idle, DONE on a time-out
   * - RUN (3)
     - agents issue their OP_COUNT operations
     - DRAIN when every agent has finished, DONE on a time-out
   * - DRAIN (4)
     - no new operation, wait for every ORT, buffer and pipeline to empty
     - READBACK when every partition is drained and the checker is idle, DONE if aborted
   * - READBACK (5)
     - 512 loads through links 1 and 2
     - COMPARE when partitions 1 and 2 are done and the checker is idle
   * - COMPARE (6)
     - the top reads every agent's error counts
     - DONE when the checker has compared 512 words and the reads are done
   * - DONE (7)
     - result held, ``irq`` raised if enabled
     - CLEAR on an accepted START

A condition must hold for 8 consecutive cycles before its phase moves on. Status levels reach the
controller over registered paths of different lengths, and a completion can sit between a partition's
output register and the checker's ingress register while both report empty.

- START is accepted only in IDLE or DONE while START is not blocked, and ignored otherwise. An
  accepted START clears the cause, the cycle counters, STUCK and the pending interrupt.
- ABORT in CLEAR, INIT, RUN, READBACK or COMPARE moves the run to DRAIN, and the drain ends in DONE
  with cause abort. ABORT in DRAIN marks the run aborted. ABORT in IDLE or DONE has no effect. Draining
  before DONE keeps old requests out of the next run (second review's case 3).
- RUN_CYCLES, DRAIN_CYCLES and READBACK_CYCLES count the cycles spent in their phase during the run.
  Each limit is loaded in CLEAR into a down-counter that counts the same cycles, with a registered
  zero flag, so no 32-bit compare lies on the phase logic's path. The run ends in DONE with cause
  drain time-out or readback time-out shortly after the count reaches DRAIN_LIMIT or READBACK_LIMIT,
  because the flag and the time-out are both registered. The interface description gives the exact
  cycle, and the counts that software then reads, in section Top registers.
- DRAIN_LIMIT also bounds INIT and RUN while no ORT entry is taken or freed. Without it a request
  that the stop never answers would hold either phase for ever, since an unanswered INIT store keeps
  its partition's INIT from finishing, an unanswered LL keeps its agent's pair open, and five
  unanswered requests fill the agent's ORT. The controller keeps the previous cycle's copy of the
  registered ``ort_busy`` bits, and a second down-counter is loaded with DRAIN_LIMIT outside INIT
  and RUN and whenever the two copies differ, and counts down in every cycle in which it is not
  loaded. When DRAIN_LIMIT cycles pass in INIT or RUN with every busy bit unchanged, the run ends in
  DONE with cause drain time-out, as after a drain that timed out. DRAIN_CYCLES then reads 0. A stop
  that grants no request credit at all ends the same way, with no busy entry.
- DRAIN_LIMIT must exceed the longest time that the fabric can leave every request of the run
  unanswered, as it must for the drain, and also the 36 cycles without an ORT change that the block
  itself can leave between the answer to INIT's last store and RUN's first grant. A shorter limit
  ends INIT or RUN with cause drain time-out on a working stop. Count from cycle 0 of the answer
  that frees INIT's last entry: ``ort_busy`` changes in cycle 3 (cycles that the answer waits in the
  response buffer move every cycle below alike). Let g be the cycle in which the checker's banks
  grant the last INIT completion. The checker reports idle in cycle g + 4, its registered copy in
  the controller completes INIT's advance condition in g + 5, and after the 8-cycle hold RUN begins
  in g + 14. The agents see RUN in g + 16, and those with OP_COUNT above 0 fill their request slots.
  The first slot is granted in g + 17 if its partition holds a request credit, and ``ort_busy``
  shows the new entry in g + 19. So ``ort_busy`` stands unchanged from cycle 4 to cycle g + 18, for
  g + 15 cycles. The store's own completion reaches the checker in cycle 4 and its bank grants it in
  cycle 6 at the earliest, which gives 21 cycles. The gap is longest when the last completions of
  all four partitions go to one bank. Each stream can then hold four of that bank's credits and a
  fifth completion in its stage-1 register, the bank grants those 20 completions one per cycle, its
  last grant is in cycle 21 at the latest, and the gap is 36 cycles. Cycles in which the stop
  withholds the request credit at RUN's start add to the gap. If no agent has OP_COUNT above 0, RUN
  takes no entry and leaves for DRAIN in cycle g + 27, and DRAIN_LIMIT must exceed g + 19, which is
  40 cycles at the latest g. The default of 65,536 cycles is far above these bounds and above what a
  slow but working stop leaves (one request credit in 51 cycles, or a 60-cycle latency).
- On a time-out STUCK records the first busy ORT entry, the lowest global agent first and then the
  lowest tag, or reads 0 when no entry is busy, and START stays blocked until a core reset (second
  review's case 3). Each partition's
  first busy entry is found and registered, and the lowest partition that has one is picked in the
  next cycle, so STUCK is taken from busy bits that reached the run controller three cycles before the
  time-out. That makes no difference to an entry that has been stuck since long before the limit.
- In COMPARE the top reads each agent's CAS_ERRORS, SC_ERRORS and STATUS_ERRORS and each partition's
  DROPPED over the register bus. The cause is compare fail if any word failed, else agent error if any
  of those counts is nonzero or a read failed, else pass.
- The interrupt is pending from the entry to DONE until IRQ_CLEAR or an accepted START. ``irq`` is the
  pending bit AND IRQ_ENABLE, registered in the core domain, synchronized into ``ahb_hclk`` and
  registered there.

Registers
---------

The AHB-Lite bridge is the only logic on ``ahb_hclk``. It takes the address at the address phase's
edge and the write data at the first edge of the data phase, and launches the access to the core domain
two edges later, only if the synchronized copy of ``ahb_hresetn`` is still high then. That shows the
pin was high from the address phase to the data edge, so an access that met a reset assertion never
reaches the core. A launch flips the request toggle. The register master in the core domain accepts
the request after seeing the toggle unchanged on two consecutive samples, decodes it, performs it on
the top's own registers or passes it over the register bus to one partition, and flips the
acknowledge toggle with the response.

A partition answers 2 cycles after its request, or 3 and 4 for an agent's and the checker's ring
data. The master registers every partition's ``rb_ack``, ``rb_error`` and ``rb_rdata`` before its
block select, so that the far partitions' response wires end at a flop, and takes the response one
cycle after the partition sends it. With the address phase at ``ahb_hclk`` edge A, a top register
access ends at about edge A+9 and a partition register access at about A+10 to A+11, because the two
clocks are asynchronous.

The register map and the access rules are in the interface description, sections Register access and
Register map.

Trace
-----

The 72-bit valid-qualified trace has no backpressure and carries at most one event per cycle.
TRACE_CONTROL selects one kind of event.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mode
     - Events
     - Sources
   * - 0
     - none
     - none
   * - 1
     - retirements of one bank
     - the checker, at most one per cycle
   * - 2
     - issues of one agent
     - the agent's partition, at most one per cycle
   * - 3
     - errors
     - every agent partition (at most one per cycle each) and the checker (mismatches)

Only mode 3 can offer more than one event in a cycle. The top registers the five sources, sends the
checker's event first, then partition 0's to 3's, counts the others in TRACE_LOST and sets the gap
bit of the next event sent. The checker may find mismatches in several banks in one cycle. It sends
the lowest bank's, counts the others in its own TRACE_LOST and sets its event's gap code bit on its
next mismatch event. The trace has no fixed latency. Its output registers belong at the south-east
corner of the die, which the layout does not hold yet (see `ECO readiness`_).

Hash H
======

H maps a 64-bit value v and a 20-bit update number n to 64 bits. All arithmetic is mod 2^64, rotl is
a left rotation and XOR is bitwise.

.. code-block:: text

   a = v
   b = {n[19:0], 44'hB7E151628AE} XOR {44'b0, n[19:0]}
   round (r, s):  a = a + b;  b = b XOR rotl(a, r) XOR rotl(a, s)

   stage 1:  round (13, 41);  a = rotl(a, 32);  round (17, 53)
   stage 2:  a = rotl(a, 32);  round (29, 7);  H = a XOR b

Stage 1 (``aex_hash_stage1``) sits in cycle 2 and stage 2 (``aex_hash_stage2``) in cycle 3 of the
completion pipeline, with the signature's subtraction after stage 2. Each partition has two copies, one
for the old and one for the new value. A stage holds two adders in series at most, each followed by a
three-input XOR.

H is nonlinear under both XOR and addition. Neither H(x + d) - H(x) nor H(x XOR d) XOR H(x) is the
same for all x, because the carries of the additions make the XOR steps' differences depend on x, and
the XOR steps make the additions' differences depend on x. This is what the signature needs. A
fetch-add's delta is its addend whatever old value the fabric returns, so only the signature can catch
a wrong old value. With a hash that is linear under addition, such as any shift-and-add mix, which is
multiplication by a constant k, the signature H(old + d) - H(old) = kd would not depend on old either,
and the wrong value would pass. The update number enters both ends of b, so it reaches the low bits
in the first round and a wrong version changes the signature too. Without the version no hash can
catch two swaps whose old values are exchanged, because their deltas and signatures still telescope
(second review's case 1).

The signature check misses a fault only when a wrong contribution happens to produce the same signature
sum. The reference model measures this for each of the reviews' fault cases, with values drawn as the
agents make them (owner 0 to 16, sequence under 2^20, count under 2^16), versions under 2^12 and addends
of 1 to 255. The figures below come from ``python3 -m aex_model escape``, run in the reference model's
directory with seed 1 and two processes, which runs 10^6 trials of each case for the design's H and for
the single-rotation form, and 10^4 for the two weak forms.

.. list-table:: Escapes of the signature check
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Fault case
     - H, in 10^6
     - Single rotation, in 10^6
     - Shift-and-add, in 10^4
     - H without version, in 10^4
   * - Stale old value on a fetch-add, current version
     - 0
     - 192
     - 10,000
     - 0
   * - Stale old value and version on a fetch-add
     - 0
     - 0
     - 10,000
     - 0
   * - Random wrong old value on a fetch-add
     - 0
     - 0
     - 10,000
     - 0
   * - Two swaps' old values exchanged, with their versions
     - 0
     - 2
     - 10,000
     - 10,000
   * - Two swaps' old values exchanged, versions kept
     - 0
     - 1
     - 10,000
     - 10,000
   * - Three swaps' old values rotated, versions kept
     - 0
     - 0
     - 10,000
     - 10,000

H let no fault through in 10^6 trials of any case, so its escape rate for each case is under 3 x 10^-6
at 95% confidence from these trials alone. The low bits of its signature error behave like those of a
random function. Over the six cases the low 8, 12, 16 and 20 bits were zero in 3,893 to 4,195, 239 to
290, 10 to 20 and 1 to 3 trials of 10^6, against 3,906, 244, 15 and 1 expected, which is consistent with
an escape rate near 2^-64.

We dropped the first, single-rotation form of H (rounds a = a + b, b = rotl(b, r) XOR a, with
H = b), because it let about 2 in 10,000 stale fetch-add old values with the current version pass,
and its error was far from random in the low bits (16,148 of 10^6 trials escaped in the low 20 bits).
A linear hash passes every one of these faults, and any hash without the version passes every exchange
of old values, as the table shows.

Latency and throughput
======================

Cycle 0 is the cycle in which the response stands at ``aex_agent``'s response inputs. The input register
takes it at the end of cycle 0. Each cycle below does its work and registers the result at its end.

.. list-table:: Completion latency without contention
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Where
     - Work
   * - 0
     - agent partition input register
     - response sampled
   * - 1
     - agent partition
     - ORT read by tag, outcome, new value, stage-1 register
   * - 2
     - agent partition
     - delta, H stage 1 of old and new
   * - 3
     - agent partition output register
     - H stage 2, signature, completion port register
   * - 4
     - top wiring, checker ingress register
     - one flop-to-flop cycle across at most 300 um
   * - 5
     - checker router
     - queue write
   * - 6
     - checker router
     - bank arbitration and pop
   * - 7
     - bank B1
     - row address to both macros, slot read, bypass select
   * - 8
     - bank B2
     - read data or bypass, 64-bit add, write to both macros

That leaves cycles 9 and 10 for a pipeline stage in the top's band, if placed timing asks for one.
The bank loop runs from the macro's read data through the bypass multiplexer and the 64-bit adder to
the macro's write setup (50 ps). The read takes 218 ps in the macro's typical-only view, 240 ps with
its 10% derate, which leaves about 590 ps for wires, multiplexer and adder before OCV. Hold buffers for
the write data go on the outputs of the delta and bypass registers, never on the read-data path.

An ORT entry is busy from its grant until its response leaves cycle 1. The request passes three
register stages on the way out (the partition's request register, the link's partition stage and its
port flop), the test fabric answers 20 cycles after the request is at the port, and the response
passes two stages on the way in (the link's port flop and the partition's input register). So an entry
is busy 3 + 20 + 2 + 1 = 26 cycles, or 27 when the response waits a cycle in a non-empty response
buffer. Sixteen agents with D entries each then complete at most 16D / 26 operations per cycle.
Releases up to 1.2 had no partition stage and a loop of 25 cycles (see `Request stage`_).

.. list-table:: Rate bound by the ORT
   :header-rows: 1

   * - ``ORT_DEPTH``
     - 26-cycle loop
     - 27-cycle loop
     - Margin over 2.8 at 27 cycles
   * - 4
     - 2.46
     - 2.37
     - none
   * - 5
     - 3.08
     - 2.96
     - 6%
   * - 6
     - 3.69
     - 3.56
     - 27%

The bound ignores losses to link sharing (each link carries one request and one response per cycle,
against 0.8 per cycle at depth 5) and to bank conflicts (each bank retires one per cycle, against 0.8
per cycle with uniform words). Depth 5 leaves a margin of 6% or less for them, depth 6 a quarter. The
workload run measures the rate, which it prints as ``FIGURE atomics_per_cycle``: completions retired
by the banks per ``core_clk`` cycle over the steady part of the run, taken from RETIRED and RUN_CYCLES
over 1,300 cycles that start 200 cycles into RUN, with all 16 agents on the whole pool. It must be at
least 2.8. The depth within 2 to 8 that meets 2.8 with the fewest cells is chosen.

.. list-table:: ORT_DEPTH decision
   :header-rows: 1
   :widths: 14 44 22 20

   * - ``ORT_DEPTH``
     - ``FIGURE atomics_per_cycle``
     - Agent partition cells
     - Chosen
   * - 4
     - not run, the bound of 2.56 is under 2.8
     - 27,174
     - no
   * - 5
     - 3.154
     - 28,230
     - yes
   * - 6
     - not run
     - 29,688
     - no

``ORT_DEPTH`` stays 5. The figure of 3.154 is 13% over the 2.8 target and comes from the bench check of
the sign-off run on the top, commit 3688690. The cell counts are those of the depth comparison's trial
synthesis, and the current RTL gives 30,037 cells at depth 5. Depth 6 would add about 1,460 cells per
partition for margin that the rate doesn't need. With release 1.3's request stage the bench check
reads 3.064 (a bench run of the top at the request stage's RTL), 9% over the target.

With every agent on one word all completions go to one bank, and the rate falls to the bank's own
one per cycle.

Derived sizes
=============

Values and words
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Reason
   * - owner
     - 5
     - 16 agents and the initial-value owner 16
   * - sequence
     - 35
     - one agent writes at most OP_COUNT + 1 < 2^32 values in a run, so the counter can't wrap
   * - count
     - 24
     - the fetch-adds since the word's last fresh value, at most 255 each
   * - version
     - 20
     - the response's update number, compared modulo 2^20
   * - tag
     - 3
     - an ORT of up to 8 entries

A value repeats only if a count carries into the sequence field. The count starts at 0 with every
fresh value (INIT store, swap, successful CAS or SC), and 65,793 x 255 = 2^24 - 1. So no value repeats
while no word takes more than 65,793 fetch-adds after its last fresh value. Software keeps runs inside
this bound. With every agent fetch-adding one word, the sum of their OP_COUNT must stay at or below
65,793 (4,112 each for 16 agents), which the hot word retires in about 60 us. With uniform words
over the pool the bound is 512 times larger on average, but it holds only on average.

Update numbers wrap at 2^20. The agents and the checker count them modulo 2^20 as well, so a wrap
changes nothing. A misdelivered version that differs by a multiple of 2^20 would go unseen.

Queues and buffers
------------------

Stream credits. A completion takes its bank's credit when it leaves the stage-1 register, at the end
of cycle 2. The checker pops it at the end of cycle 6, registers the credit pulse, and the partition's
counter takes the pulse at the end of cycle 7, so the next completion can take that credit at the end
of cycle 8. A credit therefore serves one completion every 6 cycles, and a queue of depth Q lets one
stream send at most Q / 6 completions per cycle to one bank. With Q = 4 that is 0.67 per cycle.
A stream needs 0.2 per cycle for each bank with uniform words (0.8 per partition at ``ORT_DEPTH`` = 5)
and 0.25 with every agent on one word, where the bank itself allows one per cycle in all. Only a
partition whose four agents all aim at one bank while the others don't is held below its own rate,
at 0.67 against 0.8. Full rate for a lone stream would take Q = 6 and 32 more queue entries. The 16
queues hold 16 x 4 x 171 = 10,944 bits in flops, the largest single item in the checker.

Response buffer. A response taken from the buffer at the end of cycle 1 returns a credit from the
partition's credit register at the end of cycle 2, which the link's partition stage takes at the end
of cycle 3 and its port flop passes to the pin at the end of cycle 4. A response sent against it
passes the link's port flop and the partition's input register. The loop is therefore 6 of our own
cycles plus the stop's own turnaround s from credit to response. The buffer covers it at one response
per cycle while 6 + s <= 8, that is for a stop that answers a credit within 2 cycles. A slower stop
limits a link to 8 / (6 + s) responses per cycle, at least the 0.8 that depth 5 needs for any s up
to 4.

Request credits. The request credit loop runs from a credit at the pin through the link's port
flop, the partition's credit count and arbiter, its request register, the link's partition stage and
port flop, to the stop, which returns the credit after its own turnaround r. It is 6 + r cycles, 8
with the test fabric (7 before the partition stage), whose credits still keep one request per cycle
on each link against the 0.77 that depth 5 needs at 26 cycles.

Lock rings. Each ring's queue takes at most two entries per cycle (its two banks) and writes one. The
queue is fixed at two entries with a count of lost entries, and two entries are not a bound derived
from a rate. Losses come with bursts, not with the average rate. With all 16 agents in
step on LL/SC, the bench saw 9 of 44 entries lost on ring 0 and 3 of 37 on ring 1. RING_LOST counts
every loss, and the rings are a debug record only, so a loss never changes a word's sum, signature or
compare.

Scan chains
-----------

Chains hold at most 1,000 flops and stay within one level. Each level's count is its flop count over
1,000, rounded up with room. The flop counts below are the registers of each level's trial synthesis.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 22 24

   * - Level
     - Flops
     - Chains
     - Flops per chain
     - Free places
   * - top
     - 2,758
     - 6
     - about 460
     - 3,242 (at least 100 needed)
   * - agent partition
     - 6,496
     - 8
     - about 812
     - 1,504
   * - checker
     - 14,351
     - 16
     - about 897
     - 1,649

That gives 6 + 4 x 8 + 16 = 54 chains, and 54 ``scan_in`` and 54 ``scan_out`` pins on the west edge.
``ORT_DEPTH`` = 6 would add about 460 flops to an agent partition (four agents, 114 bits each), which
still fits 8 chains. A count that outgrows its chains adds chains and changes the top's scan ports.

Once the clock tree stands, each chain is ordered by clock leaf, so that a shift hop seldom crosses
from one leaf buffer to another and needs a hold buffer. Each chain keeps its flops, its first and
its last flop, and takes the leaves nearest first, each leaf's flops in their order along the chain.
Until release 1.3 the leaves came in the order in which the stitched chain first reached them, so a
chain jumped back and forth across the partition: release 1.3's checker laid 96,686 um of shift wire,
about 15% of its global-route wire, against 64,735 um nearest first, and its global route ended
1,210 tracks over the adjusted capacity after repair, beside and below the two lock rings, where
91% of it lay within one gcell of an M5 power strap (every edge over the adjusted capacity still had
free tracks, and detailed routing ended clean). On a copy of that checker the nearest-first order
took the overflow to 213 tracks and its global-route wire from 640,773 to 599,645 um, with the flow's
routed setup slack at +15.9 ps. The agent's and the top's figures of 9 and 68 tracks were first-route
figures, which the run table read because the last incremental route prints no report when none is
left over; both read 0 after repair.

Floorplan
=========

The die is a strip with west to east columns: a west column, agent partitions A0 and A1, the checker,
A2 and A3, and an east column. A north band and a south band run the full width. Every top-level
channel, the bands and end columns included, is at most 10 um wide. Partitions use M1 to M6 and the
top M7, which is vertical, so no east-west wire crosses a partition and all long east-west wiring
stays in the bands.

The plan puts the AHB-Lite bridge and the core reset synchronizer in the west column and the trace
output registers at the south end of the east column. The top's flow places the partitions, the pins
and the trace output registers, which stand in a region of the east column's lower half, and leaves
every other cell of the top to the placer (see `Hub placement`_).

Hub placement
-------------

Release 1.4 tried to place the hub (register master, run controller and trace selector) and the
AHB-Lite bridge by regions, found from the partitions' pins and sized from the data flow, so that
each crossing between the hub and a partition keeps its length on every layout of the top. Each
trial ran on the release 1.3 partitions and was judged at global route and, where that passed, at
detailed routing. The placer keeps every other cell out of a region, which decided every result.

.. list-table:: Hub region trials on the release 1.3 partitions (development build, 2026-12-24)
   :header-rows: 1
   :widths: 50 14 36

   * - Regions (real partition views unless noted)
     - HPWL after placement (um)
     - Result
   * - none (release 1.3, run 024)
     - 381,583
     - routed clean
   * - the whole hub, 562 registers, in 140 um of the north band over the checker; each agent's
       port registers over its pins; the event registers in 120 um of the south band; the bridge
       in the west column
     - 691,115
     - global route 69,849 tracks over and not converging, stopped; the hub's logic stood outside
       the region
   * - registers alone at half density: agents' port registers over their pins, the shared
       registers and the checker's port registers over the checker's pins, the event registers
       in the south band, the bridge with the handshake's core side in the west column
     - 463,656
     - global route 835 tracks over, in the north band over agent 1's link layer and in the
       channel between agents 0 and 1
   * - the same with the bridge alone at the north end of the west column
     - 453,686
     - stopped before global route: the picture showed the hub's logic drawn west over agents 0
       and 1
   * - every register master and run controller register in the hub region (561 registers, 49 um),
       with budget views of the release 1.3 budgets
     - 496,844
     - global route 30,870 tracks over, stopped
   * - the shared and checker port registers alone over the checker's pins, bridge at the north
       end of the west column; budget views, then real views
     - 453,672
     - global route 300 and 1,323 tracks over, over agent 1's link layer
   * - the bridge over the checker, west of the hub
     - 411,213
     - global route 727 tracks over, at the bridge and hub regions
   * - the same, registers at a fifth of their area
     - 434,473
     - global route 1,166 tracks over, at the regions' edges
   * - the port, hub and bridge regions also holding the logic that feeds their registers, at half
       density
     - 432,003
     - global route 163 tracks over, at the event registers' region in the south band
   * - the same without the event registers' region
     - 396,018
     - global route 2 tracks; detailed routing left 4,619 faults at the shared registers over the
       checker's pins
   * - the shared registers at three tenths density over the checker's pins
     - not read
     - global route 96 tracks over there
   * - the shared registers just east of the checker's pins, at half density and at three tenths
     - 404,674 and not read
     - global route 54 and 1 tracks; detailed routing left 2,164 and 4,056 faults around the
       shared registers and the bridge
   * - the agents' port regions alone, with their logic
     - 428,256
     - global route 217 tracks over: the register master's read select followed agents 0 and 1
       over agent 1's link layer

No region of the hub or the bridge routed, so release 1.4 keeps release 1.3's placement of the hub
and holds the top's side of each crossing to the partition's budget by timing instead (see `Release
1.4 budgets`_). The placement picture of the top shows where the placer put the hub.

The placement pictures show where each unit's cells stand on the release 1.0 layout. Cells are coloured
by unit, macros are outlined and named, and pins are marked by group. A cell whose name carries no
unit takes the unit of the register, memory or pin that its output feeds. The top's picture is cut at
the checker's middle into a west and an east half.

.. image:: images/aex_top_placement.png
   :alt: Placement of the top, coloured by unit

.. image:: images/aex_agent_placement.png
   :alt: Placement of the agent partition, coloured by unit

.. image:: images/aex_checker_placement.png
   :alt: Placement of the checker partition, coloured by unit

Partition cores
---------------

Utilization is (standard cells + taps + macros) / core, measured after routing without fill or decap.
Layout adds the items that the first design review listed (its finding R9): scan flops in place of
plain ones (about 0.06 um^2 more each), at least 8% growth from the scan netlist to routing, hold
buffers at every live macro input (about four each, 724 inputs in the checker and 74 in an agent
partition), shift-mode hold buffers (about one per ten flops) and taps. With them the plan's cores
would have reached 59.6% (agent) and 57.5% (checker), so each core is sized for its target with them
included.

The trial synthesis, before scan insertion, came out well above the plan: 30,037 cells (4,274 um^2 of
standard cells, 6,496 flops) per agent partition and about 31,000 cells (5,950 um^2, 14,351 flops) for
the checker, against the plan's 20,000 and 24,000 cells. We size the cores from it.

.. list-table:: Partition cores from the trial synthesis
   :header-rows: 1

   * - Partition
     - Standard cells (um^2)
     - With scan flops and 8% growth
     - Hold buffers, shift-mode hold buffers, taps
     - Macros
     - Total
     - Core at the target
     - Core in the flow
     - Estimated utilization
   * - agent
     - 4,274
     - 5,037
     - 26 + 57 + 24
     - 702
     - 5,846
     - 10,826 at 54%
     - 11,180
     - 52.3%
   * - checker
     - 5,950
     - 7,356
     - 253 + 126 + 47
     - 2,949
     - 10,731
     - 20,636 at 52%
     - 22,675
     - 47.3%

The flow's cores are slightly larger than the targets ask with 8% growth. They hold the targets with
up to 12% growth from the scan netlist to routing in the agent partition and 15% in the checker,
which covers the lower part of the 8 to 20% that layout usually adds. At the first full pass the
routed agent partition reached 53.7%, under its 54% target, and the checker 54.5% on a 222.48 um
core, over its 52% target. For RTL freeze the checker core grew by 10.8 um, two pitches of the core's
M5 straps, so that its memory pins keep the same place between the straps. An 8.1 um step put the
pins of the east column under the straps and left 1,240 router faults there. On the wider core the
checker routed at 51.6% (run 009A).

All partitions share one core height of 97.2 um (360 rows of 0.27 um), and every partition's core
stands 1.08 um inside its own die on each side, so a partition is 99.36 um high. The agent core is
115.02 um wide and the checker core 233.28 um, both whole numbers of 0.054 um sites. The top adds a
9.72 um band north and south, a 9.72 um column at each end and a 4.32 um channel between neighbouring
partitions, so the gap between two partition cores is 6.48 um.

- Height: 97.2 + 2 x 1.08 + 2 x 9.72 = 118.8 um.
- Width: 2 x 9.72 + 4 x (115.02 + 2 x 1.08) + (233.28 + 2 x 1.08) + 4 x 4.32 = 740.88 um.

The die is therefore 740.88 x 118.8 um (88,017 um^2), a strip of about 6.24:1, and every channel,
band and end column is under the 10 um limit. The outline is fixed at RTL freeze (see `RTL freeze`_).

.. list-table:: Outline, fixed at RTL freeze
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Routed utilization
   * - top
     - 740.88 x 118.8
     - 738.72 x 116.64
     - not applicable
   * - agent partition
     - 117.18 x 99.36
     - 115.02 x 97.2
     - 53.3% (run 013A)
   * - checker
     - 235.44 x 99.36
     - 233.28 x 97.2
     - 51.6% (runs 009A, 013B)

Placement and pins
------------------

- A0 and A1 are placed R0 and A2 and A3 MY, so every agent's completion pins, at the south end of the
  master's east edge, face the checker. A1's and A2's completion streams cross the channels beside the
  checker into the south ends of its side edges. A0's and A3's run in the south band and enter the
  west and east parts of the checker's south edge.
- A completion stream's pins have one order and pitch on the agent's east edge and on the checker's
  side edges. The valid bit comes first, then the data bits and the bank credits, from 2 um above the
  south edge at 0.144 um on M4, so the near streams cross their channels straight.
- Quarter n of the north edge spans x from nW/4 to (n+1)W/4. Mesh link n's pins, its link layer and
  agent partition n sit in that quarter, with the port flops within 20 um of their pins and no logic
  between flop and pin (one deviation is open, see `ECO readiness`_). Each mesh pin is placed straight
  above the agent link pin that its port flop serves, so a link's wires cross the north band instead
  of running along it.
- Agent link pins lie on the partition's north edge, inside one window of the master that lands in its
  quarter for R0 (A1) and MY (A2). A1's die spans 131.22 to 248.40 um from the die's west edge and
  quarter 1 starts at W/4 = 182.52 um, so with 2 um of clearance at each end the window runs from
  53.30 to 115.18 um of the agent's north edge, 61.9 um wide. It lies in quarter 0 for A0 too, and the
  symmetry of the strip makes it the same window for A2 and A3. It holds 293 link pins (request 193,
  response 97, the two credits and ``link_up``) on M5 at a three-track pitch of 0.144 um, which offers
  about 430 places. The pin script fails on a window under 40 um, and the CI floorplan check holds the
  pins to it.
- An agent partition's run control, register bus and clock pins lie on its north edge west of the
  link window. Its scan pins lie on its south edge from 30 to 60% of its width, and its trace event
  pins from 62 to 95%, the part nearer the checker, so the events run in the south band. The
  checker's run control, register bus, trace event and clock pins lie on its north edge between the
  lock rings, and its scan pins in the middle of its south edge.
- The checker's macros stand in six columns along the north edge of its core, which leaves the south
  strip open for the streams on their way to the router. Each bank's two ``fakeregfile_128x64`` (8.36 x
  33.6 um) form one column of 67.2 um. Their pins, all on the left edge on M4, face the bank's logic.
  West to east: bank 0's column, bank 0, bank 1's column, bank 1, the router with the two
  ``fakeram7_256x32`` lock rings (8.36 x 42 um), bank 2, bank 2's column, bank 3, bank 3's column. The
  columns of banks 0 and 1 are placed MY so that their pins face east. Each macro's pin edge keeps room
  for about four hold buffers per live input.
- The agent's ``fakeram_256x64`` (16.72 x 42 um) stands at the partition's south-west corner in the
  master, mirrored so that its pins face the completion builder.

Band tracks
-----------

A 9.72 um band offers 202 horizontal tracks on M4 (0.048 um pitch) and 151 on M6 (0.064 um), 353 in
all. The top's own cells cover under 10% of the bands, so M2 between them adds about 185 usable tracks
per band, 538 in all. The top's global route gives M2, M4 and M6 all their tracks, and the table
counts all three. The pin sides above put the register bus and the run control in the north band,
and the far streams, the agents' trace events and the scan wiring in the south band.

The table counts the plan's places: the AHB-Lite bridge and the core reset synchronizer in the west
column, the register master, the run controller and the trace selector in the north band's middle
beside the clock entry, and the trace output registers at the south-east corner. The bridge's link to
the register master and the trace output then go through the south band. The placer puts these cells
elsewhere (see `ECO readiness`_), so the routed wiring departs from the table. The busiest cuts lie
just west and just east of the checker.

The register master registers each block's 34-wire response (``rb_ack``, ``rb_error``, ``rb_rdata``)
before its block select, and the select and OR follow those flops. Two layouts are possible, and the
table counts the first.

- The response flops are placed beside their partitions and the half's two responses are ORed in that
  half, so one 34-wire response path crosses each cut.
- The flops and the select stay beside the master, so both partitions' responses cross the cut and the
  north band carries 34 more wires per half, 219 in all (41%).

The top's flow places the partitions and leaves the master's flops and gates to global placement, so
the top's route decides which layout results. Either fits the north band.

.. list-table:: Wires across the busiest cuts
   :header-rows: 1
   :widths: 52 24 24

   * - Group
     - West of the checker
     - East of the checker
   * - North: register bus to the half's two agent partitions (39 shared, one request each, 34
       response)
     - 75
     - 75
   * - North: run control of the two partitions (3 phase and 8 trace control wires, 24 status wires
       each)
     - 59
     - 59
   * - North: BASE to the half's two link layers, and their ``link_up``
     - 50
     - 50
   * - North: core reset to the pipeline stages beside their partitions
     - 1
     - 1
   * - North band total (share of M2, M4 and M6)
     - 185 (34%)
     - 185 (34%)
   * - South: far completion stream (173 data, valid, 4 credits)
     - 178
     - 178
   * - South: bridge to register master (toggles, flush, address, write data, response, core-ready,
       interrupt request)
     - 82
     - 0
   * - South: trace events of the two partitions (64 data and valid each)
     - 130
     - 130
   * - South: trace output from the selector to the south-east corner
     - 0
     - 73
   * - South: scan chains beyond the cut, with ``scan_en`` and ``test_mode`` (checker, A2, A3 to the
       west, A2 and A3 to the east)
     - 66
     - 34
   * - South band total (share of M2, M4 and M6)
     - 456 (85%)
     - 415 (77%)

The bands are the top's tightest resource. The south band's busiest cut holds 456 wires, 85% of its
M2, M4 and M6 tracks but 129% of M4 and M6 alone, so the south band needs M2. The north band's cut is
at 52% of M4 and M6. The A1 and A2 completion streams cross the channels beside the checker and use no
band. With the trace events in the north band, the top's global route stayed over capacity at the
north band's cut beside A1 while the south band had room. It completed with no overflow only after the
agents' trace events moved to their south edges (see the run record Top global route with the
partitions as blocks).

Clocking
========

``core_clk`` enters at the middle of the north edge. A top-level spine in the north band feeds the five
partition clock pins, which sit on the partitions' north edges, and the top's own clusters. The top
allows for the insertion delay in each partition's timing view, so agent and checker trees of
different depth arrive together.

The core-domain skew over every register of the hierarchy must be 100 ps or less. We judge it as a
timing tool reads the skew between a launch and a capture register: over every pair of core-domain
register and memory clock pins in the hierarchy, the late arrival at the launch less the early arrival
at the capture, with both 5% derates, less the difference of late and early arrival at the last clock
pin that the two share. This is the figure that setup and hold analysis sees on any path between the
two. The plain spread of arrivals leaves the derates out, and the bound with no common path credit
counts pessimism on the shared spine that no path sees. ``make flat-timing`` measures all three at SS
and at FF, with each level's parasitics as the sign-off command extracts them, and judges the first
two against 100 ps. Up to release 1.4 it read the router's extraction of the same layouts, which
gives the nets 8 to 10% more capacitance; on release 1.4's top that put a trace selector path at
+2.96 ps against sign-off's +42.9 ps (run record Release 1.5). The port budget and port reference
checks read sign-off's extraction too since release 1.5.

.. list-table:: Skew budget at SS
   :header-rows: 1
   :widths: 50 15 35

   * - Item
     - Budget
     - Measured
   * - Spread inside one partition
     - 25 ps
     - 11.6 ps in an agent, 23.4 ps in the checker
   * - Spread over the hierarchy: spine arrivals, the top's own clusters, mismatch between agent and
       checker trees, and the partitions' own spread
     - 45 ps
     - 41.8 ps (the top's own registers 31.0 ps, level means from 361.0 to 386.9 ps)
   * - Derates on the unshared insertion, less the common path credit
     - 50 ps
     - 47.2 ps
   * - Margin
     - 5 ps
     - 11.1 ps
   * - Skew as judged
     - 100 ps
     - 88.9 ps (62.5 ps at FF)

The plan split the skew as 30 ps inside a partition, 40 ps for spine, clusters and mismatch, and 30 ps
for derates and error, taking 250 ps of unshared insertion. The measured insertion is about 375 ps at
SS, and the paths of registers in different partitions part at the spine's first or second buffer, so
the derates take about 48 ps. The split above follows the measured one (run records Top clock tree
held to 15 ps and Release 1.0). The measured column is release 1.1's (run record Release 1.1 signed
off). The partitions' trees grew by 30 to 34 ps with their clock gates, and in release 1.1's first run
the top's own registers spread over 42.9 ps, the hierarchy over 50.8 ps and the judged skew reached
98.5 ps. With the routed port reference and the mesh ports at 473 ps in the flow (see below) the top's
tree came out with its own registers over 31.0 ps (27.7 ps at release 1.0, when the judged skew was
81.7 ps). Read with no common path credit the bound is 99.6 ps at SS.

Two settings hold the spread. The top's tree builder is held to 15 ps of skew, because at 35 ps it
spent the skew on timing and spread the top's own registers over 42 ps. The checker's internal tree is
about 44 ps longer than an agent's (mean insertion 240.5 against 196.3 ps at SS in release 1.1, and
211.9 against 162.7 ps before the partitions' clock gates, measured on the routed partitions and
written beside their timing views). After the tree is built, the top estimates
each partition's registers at the arrival at its clock pin plus that insertion, and adds clock buffers
at the checker's pin while the checker is short of the agents' mean by more than half a buffer. On the
current layout it adds none. The estimate uses placement parasitics, so the routed means can differ
from it by a few picoseconds.

The port budgets count from the top's own register nearest the mean clock arrival, which the
constraints find each time they are read. The flow reads them after the tree on estimated wires, and
routing can move that register well away from the mean: in release 1.1's first run the tree stage's
reference, one of link 0's port registers, came about 20 ps after the routed mean at FF. Hold repair
against it left mesh 0's inputs 0.9 ps short and loaded the mesh outputs with up to eight hold
buffers, so they missed the ECO's 473 ps by 24 ps (run record Port reference after routing). The
top's routed repair therefore reads the constraints again on extracted wires, and the flow times the
base's mesh ports at the ECO's 473 ps, while the base's sign-off and views keep 382 ps. Setup then
bounds the hold buffers on the mesh outputs.

The ECO raises the mesh links' input and output delays to 473 ps with the clock tree frozen. Measured
from the ``core_clk`` pin, an output path then has 909 - 27 - 473 = 409 ps for the port flop's clock
insertion, its clock-to-output (about 90 ps at SS) and the path to its pin within 20 um (about 40 ps),
which allows about 280 ps of insertion at the mesh port flops. The clock tree is built to that
allowance, and the base revision is already checked with the mesh ports at 473 ps from the mean clock
arrival, with the propagated clock at SS (second review's case 2). A base that passes this check needs
no change to its tree for the ECO. On the release 1.1 layouts the check leaves 88.8 ps of setup slack
on the mesh inputs and 65.5 ps on the outputs, and the ECO revision's sign-off reads +53.9 ps of setup
at SS with the 473 ps budgets (run record Release 1.1 signed off). Release 1.0 left 13.9 and 145.5 ps
(run records Release 1.0 and ECO revision).

Power
=====

Partitions carry their grid on M1 to M6: M1 and M2 rails on every row, M5 and M6 straps, and block
power pins on M6. The top routes to M7 and carries its straps on M7, over the partitions' M6 pins, with
M8 and M9 for power only. Macros connect on M4 to the M5 straps and keep a 1.08 um halo.

The top's own cells in the bands, columns and channels have M1 and M2 rails and M5 straps, and two
pairs of M6 straps in each band join those to the M7 straps, which also run north to south. M8 and M9
straps stand at a 5.4 um pitch, and the vias between M6 and M7 are full arrays at a 0.078 um cut pitch.
The sign-off analysis takes each partition's power at the middle of its M6 pins, and the checker's
59 mW made 3.5% of drop there with M8 and M9 at 21.6 um. The release 1.0 layouts read 1.07% on VDD and
0.58% on VSS at the top (run record Release 1.0).

The 3% static IR limit per rail is shared, because the drops of the levels add: 1.5% from a
partition's M6 pins to its cells, and 1.5% in the top from M9 to the partition pins and its own cells.
At 0.63 V each share is 9.5 mV. For IR analysis we take 3 mW per ``fakeregfile_128x64``, 2 mW per
``fakeram_256x64`` and 1.5 mW per ``fakeram7_256x32`` at 1.1 GHz, so the checker's macros draw 27 mW,
mostly in its four bank columns, and each agent partition's 2 mW. Logic power comes from the workload
run's activity.

Clock gating
------------

Power is judged on the workload run at TT, each partition in its own sign-off run and the top with
the partitions' figures added. The goal is 113.0 mW for the hierarchy. Release 1.0 read 126.2 mW, and
its instance tables showed where it went (``make power-groups`` groups them by unit and kind).

- The checker's eight bank macros took 20.5 mW from their Liberty, nearly all of it clock pin
  energy (1.345 pJ an edge on ``rclk`` and on ``wclk``), on every cycle that the bank's gate was open
  (about 41%), whether or not the macro read or wrote.
- Each agent partition's ring macro took 3.1 mW the same way on every cycle.
- Outside the agent cores, about 2,550 registers of an agent partition had no gate and took
  1.35 uW each, against 0.52 uW for the cores' gated registers.
- The checker's failed-operation counters (512 registers), its register block, rings, compare and
  trace registers had no gate either.
- The limits' allowance for the macros (35 mW over the hierarchy) is fixed.

Every macro clock now runs only on an access. Each bank has a read clock gate enabled by ``b1_read``
and a write clock gate enabled by ``b2_write``, shared by its sums and signatures macros, and the
agent's ring macro has a gate enabled by its read or write. The enables are the very registers that
the macros sample, so each gate sees its enable a full cycle ahead, and the macros' models hold their
read data while no read is clocked.

Register groups that load only on a known condition have a gate each, enabled by that condition.

.. list-table:: Clock gates added for release 1.1 (enable open on the workload run)
   :header-rows: 1
   :widths: 34 14 30 22

   * - Group
     - Registers
     - Enable
     - Open
   * - Bank macro read and write clocks (checker, 4 x 2)
     - 8 macros
     - ``b1_read``, ``b2_write``
     - 30% to 31%
   * - Failed-operation counters (checker, 16)
     - 512
     - counter clear or a counted failure
     - 3.1% to 3.4%
   * - Register block: retired count, loss counters, response
     - 130
     - the count's, counters' or request's condition
     - 36%, 2.6%, 0.4%
   * - Ring queues and memory ports (checker, 2 x 2)
     - 208
     - queue not empty or pushed; read or pop
     - 16% to 17%; 10%
   * - Compare failure record, trace event data (checker)
     - 109
     - a failing word; the event valid
     - 2.5%; 30%
   * - Response buffer entries and front (agent, 8)
     - 828
     - the entry's write; input or front valid
     - 0.3% each; 29% to 34%
   * - Completion builder stages and port data (agent, 3)
     - 756
     - the stage before took new values
     - 28% to 34%
   * - Configuration registers and read data (agent, 5)
     - 456
     - a register write to the agent; a pending read
     - 0.07% each; 0.5%
   * - Request port data, trace event data (agent)
     - 256
     - any request valid; a traced event
     - 28% to 33%; 0%
   * - Ring macro clock (agent)
     - 1 macro
     - read or write
     - 28% to 33%

When a gate is open
~~~~~~~~~~~~~~~~~~~

A gate must be open in every cycle in which its registers load, and it is closed in every other
cycle outside reset and shift: its enable is the load condition and nothing more, so that the
power figures of this section hold. For the groups below the bench checks this at every
edge of every run (``make gate-checks``, which binds ``tb/gates/aex_gate_checks.sv`` into the
checker; the sign-off bench judges ports alone). An enable that stays high where it may be low
changes no port and no register value, since the registers it clocks are rewritten before any
result uses them or load their own value, so only such a check or the power figure can show it.

- Each bank's gate (``u_bank_gate``, the bank's B1 and B2 registers) is open exactly in the
  cycles in which a completion for the bank waits in any stream's queue, CLEAR is zeroing the
  bank's rows, or an update or a CLEAR row is in B1, B2 or the result stage, and while the reset
  is asserted.
- Each bank's macro read gate and write gate are open exactly in the cycles in which ``b1_read``,
  and ``b2_write``, the registered port enables that the macros sample, are set, and while the
  reset is asserted.
- The loss counters' gate (RING_LOST and the checker's TRACE_LOST) is open exactly in the cycles
  in which a lock ring loses an entry, the checker loses a trace event, TRACE_LOST is written, or
  the counters are cleared, and while the reset is asserted.

Each gate follows the rules of `Clocks and modes`_ and `Resets`_: its enable is forced while its
domain's reset is asserted and its test enable is ``scan_en``. Groups whose only load condition is an
input port are left ungated, because the enable would start from a port with a large input delay:
the checker's ingress stages (``cmp*_valid``, 696 registers), the agent's response input and register
request capture, and the bank credit counters.

The top's own registers (3,390 since release 1.3's request stage, 2,758 drawing 3.8 mW before) are
not gated. Gates on its link layers,
register master, run controller and trace filter returned 2.9 mW of the top's 7.9 mW on a trial
layout, but the tree builder hung each gate where it hangs a register and built a tree below it, so
the gated registers came about 45 ps after the rest. The register bus into agent partition 3 missed
setup by 37 ps, and the mean clock arrival that the port budgets count from moved late, which took the
mesh inputs at 473 ps below zero. Moving each late gate up the tree brought the groups within 25 ps of
the free registers, but three such layouts left the router with 2,300 to 3,100 violations among link
1's port registers. The trials are in run record Release 1.1.

The gates lengthen the partitions' trees. Their mean insertion at SS rose from 162.7 to 196.3 ps in an
agent partition and from 211.9 to 240.5 ps in the checker, which the top's tree allows for from the
figures written beside the timing views (see `Clocking`_).

Test
====

- Full scan. Scan flops are swapped in after the floorplan and chains are stitched by location after a
  first global placement. Chains hold at most 1,000 flops and stay within one level. The top's chains
  keep at least 100 free places for flops that the ECO may add.
- Once the tree stands, each chain is ordered by clock leaf before timing repair. A chain keeps its
  flops, its first flop behind the port and its last, and takes the others leaf by leaf, in the order
  in which it first reaches each leaf. A shift hop between two leaves has their skew to cover in hold,
  and release 1.1 put a hold buffer on most such hops (9,403 in the checker, 691 um2). Ordered, the
  chains cross between leaves about a quarter as often.
- Spare flops are on no chain. A fix that uses one wires its ``SI`` and ``QN`` into a chain.
- A chain holds flops of one clock only. The bridge's ``ahb_hclk`` flops take one of the top's chains.
- Every clock gate's test enable is ``scan_en``, so gates pass the clock in ``shift`` and follow their
  functional enable in capture.
- In ``test_mode`` the core reset synchronizer passes ``core_rst_n`` straight through, so the tester
  controls the reset.
- The partitions tie ``scan_out`` to 0 in RTL, and the flow reconnects it after stitching. The top
  drives ``scan_out[i] = scan_en AND chain_out[i]``, so the scan outputs are constant in ``func``.

Port budgets
============

The top's budgets come from the requirements. Setup uncertainty is 27 ps, so a ``core_clk`` path has
882 ps.

.. list-table:: Top ports in ``func``
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Input delay
     - Output delay
     - Left inside the top
   * - mesh links, base
     - 382 ps
     - 382 ps
     - 500 ps
   * - mesh links, ECO (also checked in the base)
     - 473 ps
     - 473 ps
     - 409 ps
   * - ``trace_valid``, ``trace_data``
     - none
     - 409 ps
     - 473 ps
   * - ``ahb_*``, ``irq`` (``ahb_hclk``, 2.5 ns)
     - 1.0 ns
     - 1.0 ns
     - 1.473 ns

In ``shift`` every port has 30% of the 10 ns period outside.

Every partition port is registered at both ends, in the partition and in the top or the other
partition, so each crossing is one flop-to-flop cycle of 882 ps through the top. Its budget is split
between the partition and what lies outside it, from the top's budgets and from the longest crossing,
the completion stream from A0 or A3 to the checker across at most 300 um. The budgets count from the
mean clock arrival at the level's registers, and the flat-timing script checks the real clock
arrivals at both ends. The table gives the plan's split. Since release 1.2 the partitions' inputs
take their figures from the measured hierarchy instead (see `Measured budgets`_).

.. list-table:: Partition port budgets in ``func``
   :header-rows: 1
   :widths: 13 30 13 13 31

   * - Group
     - Ports
     - Outside
     - Inside
     - Reason
   * - link
     - agent: ``link_up``, ``req_credit``, ``rsp_valid``, ``rsp_data``, ``req_valid``, ``req_data``,
       ``rsp_credit``
     - 382 ps
     - 500 ps
     - the link's port flops stand above the agent's link window, and the short hop gets the mesh
       pins' own budget, which leaves the agent what the top has at its mesh pins
   * - stream
     - agent: ``cmp_valid``, ``cmp_data``. Checker: ``cmp<p>_valid``, ``cmp<p>_data``,
       ``cmp<p>_credit``
     - 680 ps
     - 202 ps
     - 202 ps in each partition leave 478 ps for up to 300 um of top wiring and repeaters
   * - credit
     - agent: ``cmp_credit``
     - 640 ps
     - 242 ps
     - the pulse goes straight into the credit counters, so the agent takes 40 ps of the top's share,
       which keeps 438 ps
   * - control
     - run phase, status levels, ``ort_busy``, register bus, TRACE_CONTROL fields, ``part_id``,
       ``core_rst_n``
     - 382 ps
     - 500 ps
     - between registers of the top and the partition, at the least budget of any top port
   * - trace
     - ``ev_valid``, ``ev_data``
     - 409 ps
     - 473 ps
     - as the trace pins. The top registers every event before it selects one
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 382 ps
     - 500 ps
     - held constant in ``func``, so the figure only bounds their wiring

The last reset pipeline stage of each partition sits beside its partition, so ``core_rst_n`` meets the
control budget like any other input. Control paths from the middle of the strip to A0 and A3 cross up
to about 250 um in 382 ps less the launching flop's clock-to-output, which placed timing checks. If one
fails, a register stage in the band is the remedy, because no control path has a fixed latency. The
register bus waits for its acknowledge, and the run controller lets every condition settle for 8 cycles.

Measured budgets
----------------

For release 1.2 we derived the input budgets again from the release 1.1 hierarchy (``make port-budgets``
on the layouts of run 020). The flat hierarchy gives, for every partition pin, what the top takes
outside it: an input's latest arrival at SS and earliest at FF, counted from the receiving
partition's mean clock arrival, and an output's time left to the capturing register. Each partition
alone, timed as sign-off times it, gives its own slack at the same pin, and the effective outside
delay is the one at which the partition's own check equals the flat one. A new budget is the worst
effective outside delay at SS plus 25 ps, and the least at FF less 15 ps. The margins cover what the
worst crossings lost from release 1.0 to 1.1 (22.4 ps of setup, 12.4 ps of hold).

.. list-table:: Partition inputs from the release 1.1 hierarchy (ps)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Inputs
     - SS outside, worst
     - FF outside, least
     - Budget 1.1
     - Budget 1.2
     - Own slack 1.1 at SS
   * - checker, streams from A0 and A3
     - 598.5
     - 180.7
     - 680 / 0
     - 660 / 135
     - +1.0
   * - checker, streams from A1 and A2
     - 223.2
     - 57.0
     - 680 / 0
     - 280 / 14
     - +1.0
   * - checker, run control and register bus
     - 290.5
     - 37.1
     - 382 / 0
     - 316 / 22
     - +60.2
   * - agent, link
     - 284.1
     - 18.5
     - 382 / 0
     - 310 / 0
     - +45.2
   * - agent, reset, run phase, ``part_id``, ``rb_req``
     - 340.2
     - 25.5
     - 382 / 0
     - 366 / 10
     - +110.2
   * - agent, register bus address and data, trace settings
     - 569.0
     - 25.9
     - 382 / 0
     - 594 / 10
     - +271.6
   * - agent, stream credits
     - 572.9
     - 31.9
     - 640 / 0
     - 640 / 0
     - +24.6

Budgets are written max / min. The far streams arrive late even at FF, so the checker needs no hold
buffers on them, and the near streams leave the checker far more than the 202 ps of the plan. The
agent's register bus inputs take 569 ps outside, more than the 382 ps of the plan, because the hub
in the middle of the strip reaches A0 and A3 across most of the band. The agent keeps 59.6 ps of its
own at the new figure, by the same linear reading. The agent's stream credits are left as they were.

The outputs keep the figures of the table above. Their measured outside delays exceed those budgets
on the agent's link, control and trace outputs, by up to 287 ps on ``req_data[10:12]``, where the
link layer adds the address offset after the partition pin, and their least outside delays at FF
fall to -44 ps. Every such crossing closes because the agent's own side is short: the flat timing
checks each crossing at both corners and is the check that holds them. Budgets fitted to the
measured outputs would need a figure for each run of bits and leave the agent 8 to 34 ps of setup at
its outputs, so release 1.2 keeps the plan's output budgets and lists the mismatch as open.

Release 1.3 budgets
-------------------

For release 1.3 we derived every output budget, and the inputs whose arrivals had moved, from the
release 1.2 hierarchy (``make port-budgets`` on the layouts of run 023) by the same rule, with one
figure per group. Where the worst outside at SS plus 25 ps would leave some port of the partition
less than 10 ps of its own setup slack, the figure stops there, and the group is listed as open with
the figure it would need. Where the least outside at FF less 15 ps would take the partition's own
hold slack below the flow's 10 ps hold margin, the hold figure stops there too. A first agent layout
with the full hold figures on the link (-52 ps) and trace (-62 ps) outputs took 921 more hold buffers,
reached 54.5% utilization against the 54% limit and left -1.0 ps of setup on ``ev_data``, so those two
groups keep 5.0 and 8.7 ps of hold margin against their least measured outside instead of 15. The
link outputs take their setup figure from the bits that crossed without logic
in release 1.2 (all but ``req_data[10:17]``), since every bit crosses without logic to the link's
partition stage in release 1.3. Positive output hold budgets of the checker are held at 0, because
the scan shift mode allows no positive minimum on an output.

.. list-table:: Partition budgets of release 1.3 from the release 1.2 hierarchy (ps)
   :header-rows: 1
   :widths: 30 12 12 12 12 11 11

   * - Group
     - SS outside, effective
     - FF outside, effective
     - Budget 1.2
     - Budget 1.3
     - Own setup 1.2 > 1.3
     - Own hold 1.2 > 1.3
   * - agent link outputs
     - 530.6 (704.5 with the add)
     - -36.0
     - 382 / 0
     - 557 / -41
     - +185.8 > +10.9
     - +51.9 > +10.9
   * - agent stream outputs
     - 629.3
     - 4.8
     - 680 / 0
     - 655 / -11
     - +48.8 > +73.8
     - +40.1 > +29.1
   * - agent run control outputs
     - 618.1
     - -22.5
     - 382 / 0
     - 589 / -38 (needs 644)
     - +217.4 > +10.4
     - +54.3 > +16.3
   * - agent register bus outputs
     - 597.8
     - 8.6
     - 382 / 0
     - 570 / -7 (needs 623)
     - +198.1 > +10.0
     - +59.2 > +52.2
   * - agent trace outputs
     - 578.8
     - -46.3
     - 409 / 0
     - 604 / -55
     - +228.6 > +33.6
     - +65.3 > +10.3
   * - agent run control inputs
     - 397.0
     - 38.9
     - 366 / 10
     - 422 / 23
     - +155.6 > +99.6
     - +21.5 > +34.5
   * - agent register bus and trace settings
     - 587.8
     - 91.9
     - 594 / 10
     - 613 / 76
     - +59.5 > +40.5
     - +20.6 > +86.6
   * - checker stream credits
     - 627.0
     - 4.0
     - 680 / 0
     - 653 / -11
     - +75.2 > +102.1
     - +45.7 > +34.7
   * - checker run control outputs
     - 296.4
     - -0.6
     - 382 / 0
     - 322 / -16
     - +244.5 > +304.5
     - +53.9 > +37.9
   * - checker register bus outputs
     - 307.2
     - 32.8
     - 382 / 0
     - 333 / 0
     - +309.9 > +358.9
     - +49.0 > +49.0
   * - checker trace outputs
     - 255.3
     - 17.9
     - 409 / 0
     - 281 / 0
     - +235.7 > +363.7
     - +52.4 > +52.4
   * - checker ``rb_req``
     - 422.7
     - 180.0
     - 316 / 22
     - 448 / 164
     - +296.4 > +164.4
     - +36.1 > +178.1
   * - checker run control and bus inputs
     - 296.3
     - 58.8
     - 316 / 22
     - 322 / 43
     - +43.5 > +37.5
     - +17.8 > +38.8

The link inputs (310 / 0), the agent's stream credits (640 / 0) and the checker's stream inputs
(660 / 135 far, 280 / 14 near) stay as release 1.2 had them: their effective outside delays moved by
less than the margins and stay below the budgets. The own slack columns are each partition's slack on
the release 1.2 layouts, read linearly at the new figure. The partitions are laid out again to the new
figures, so their own slack in release 1.3 is measured on the new layouts (see the run record of
release 1.3).

On the release 1.2 layouts two groups could not take their figure. The agent's run control outputs
needed 644 ps for ``run_done`` from A3 and its register bus outputs 623 ps for ``rb_ack`` from A0,
both of which cross most of the strip to the hub, while ``readback_done`` and ``rb_rdata[18]`` left the
agent only 599 and 580 ps.

The partitions laid out to these figures, and the top with its request stage, moved several
arrivals by more than the margins, so we derived the moved groups once more on that hierarchy
(``make port-budgets`` on the layouts of commit 2863bff, whose netlists a clean build reproduced bit
for bit). The link outputs now end at the link's partition stage beside the agent, so their outside
delay fell from 704.5 to 191.6 ps. The hub's register bus reaches A3 and the checker later than
before.

.. list-table:: Groups derived again on the first release 1.3 layouts (ps)
   :header-rows: 1
   :widths: 28 13 13 13 17 16

   * - Group
     - SS outside, effective
     - FF outside, effective
     - First figure
     - Second figure
     - Taken
   * - agent link outputs
     - 191.6
     - -60.4
     - 557 / -41
     - 217 / -74 (hold needs -76)
     - first
   * - agent run control outputs
     - 536.5
     - -31.2
     - 589 / -38
     - 562 / -47
     - first
   * - agent register bus outputs
     - 588.4
     - -0.6
     - 570 / -7
     - 614 / -16
     - first
   * - agent run control inputs
     - 470.9
     - 27.6
     - 422 / 23
     - 496 / 12
     - first
   * - agent register bus and trace settings
     - 702.9
     - 41.8
     - 613 / 76
     - 713 / 26 (needs 728)
     - first
   * - checker run control and bus inputs
     - 384.2
     - 40.0
     - 322 / 43
     - 347 / 24 (needs 410)
     - second
   * - checker far streams
     - 673.4
     - 192.7
     - 660 / 135
     - 681 / 177 (needs 699)
     - second
   * - checker trace outputs
     - 308.2
     - 13.4
     - 281 / 0
     - 334 / -2
     - second

The other groups keep their first figures, which still cover their effective outside delays. The
checker took its second figures and stays at 50.7% utilization with +19.2 ps of setup in the flow's
timing. The agent did not. With all its second figures it came to 54.6% utilization, against its
54% limit, with 717 more hold buffers, and with only the output figures changed to 54.1%. Its first
layout reached 53.7% and +12.4 ps of setup at sign-off, so the agent keeps its first figures.

The release 1.3 layouts (the release run of commit d2aa1b8) moved the hub's arrivals once more. The
table gives each group's figure, its effective outside delay on those layouts, and each partition's
own worst slack at its pins beside the worst slack of the same crossings in flat timing, at SS for
setup and FF for hold (``make port-budgets`` on the release build).

.. list-table:: Release 1.3 budgets against the release 1.3 hierarchy (ps)
   :header-rows: 1
   :widths: 28 12 10 10 10 10 10 10

   * - Group
     - Budget
     - SS outside
     - Own setup
     - Flat setup
     - FF outside
     - Own hold
     - Flat hold
   * - agent link inputs
     - 310 / 0
     - 394.0
     - +106.2
     - +150.8
     - 17.4
     - +24.0
     - +45.9
   * - agent run control inputs
     - 422 / 23
     - 455.8
     - +119.0
     - +85.3
     - 35.3
     - +25.2
     - +41.1
   * - agent register bus and trace settings
     - 613 / 76
     - 641.2
     - +110.9
     - +112.9
     - 94.5
     - +63.8
     - +84.0
   * - agent stream credits
     - 640 / 0
     - 559.2
     - +11.7
     - +95.9
     - 41.9
     - +23.7
     - +66.4
   * - agent link outputs
     - 557 / -41
     - 198.1
     - +63.0
     - +447.6
     - -36.2
     - +43.9
     - +52.0
   * - agent stream outputs
     - 655 / -11
     - 628.4
     - +61.6
     - +116.9
     - 9.2
     - +38.7
     - +61.0
   * - agent run control outputs
     - 589 / -38
     - 537.5
     - +69.4
     - +127.5
     - -24.7
     - +42.8
     - +57.3
   * - agent register bus outputs
     - 570 / -7
     - 619.4
     - +96.2
     - +104.4
     - 18.7
     - +49.0
     - +99.7
   * - agent trace outputs
     - 604 / -55
     - 526.3
     - +37.2
     - +138.1
     - -33.4
     - +27.4
     - +57.8
   * - checker far streams
     - 681 / 177
     - 669.1
     - +41.1
     - +116.9
     - 181.4
     - +146.6
     - +155.1
   * - checker near streams
     - 280 / 14
     - 230.8
     - +213.9
     - +315.4
     - 46.5
     - +24.8
     - +61.0
   * - checker run control and bus inputs
     - 347 / 24
     - 324.2
     - +44.1
     - +283.2
     - 52.4
     - +23.4
     - +60.7
   * - checker ``rb_req``
     - 448 / 164
     - 303.0
     - +154.2
     - +299.3
     - 128.5
     - +161.8
     - +126.3
   * - checker stream credits
     - 653 / -11
     - 648.3
     - +82.4
     - +95.9
     - 17.4
     - +36.5
     - +66.4
   * - checker run control outputs
     - 322 / -16
     - 157.4
     - +266.6
     - +543.5
     - -40.2
     - +38.0
     - +60.3
   * - checker register bus outputs
     - 333 / 0
     - 183.2
     - +365.2
     - +560.2
     - -4.4
     - +49.8
     - +55.2
   * - checker trace outputs
     - 334 / -2
     - 184.7
     - +336.2
     - +487.2
     - -10.5
     - +48.7
     - +59.8

Every partition's own check and every flat crossing passes. Eight groups' figures do not cover their
measured outside delay, so for them the partition's own check is not the bound, and flat timing
holds the crossing: the agent's link inputs (310 against 394.0 ps), run control inputs (422 against
455.8 ps), register bus and trace settings (613 against 641.2 ps) and register bus outputs (570
against 619.4 ps) at SS, and the checker's ``rb_req`` (164 against 128.5 ps), run control outputs (-16
against -40.2 ps), register bus outputs (0 against -4.4 ps) and trace outputs (-2 against -10.5 ps)
at FF. What limits them is that each layout of the top moves the hub's arrivals by up to 115 ps,
so figures taken from one hierarchy do not hold on the next, and the agent has no area left for
figures set far above its measured need. On these layouts the agent would keep 21 to 67 ps of its own
setup at the figures the script now proposes (645 ps for its bus outputs, 667 ps for its bus inputs).

Release 1.4 budgets
-------------------

Release 1.3's budgets held on the layout they came from and not on the next: the top's repair
worked a crossing only until flat timing passed, so the top's side of each crossing followed the
partition's real timing and the placement of the hub, and moved by up to 115 ps between layouts.
Release 1.4 makes each budget a contract on both sides. The base top's layout, from its floorplan to
its final report, reads budget views of the partitions: each partition's timing view at one corner
with the arcs of its functional ports set from its own budgets (an input's setup check (T - Us) - I
- B_max and hold check I + B_min - Uh, an output's late and early clock-to-output I + (T - Us) -
B_max and I + Uh - B_min, divided by the top's cell derates, where T is the period, Us and Uh the
uncertainties and I the partition's mean clock insertion). The top's repair then holds its side of
every crossing within the budget that the partition's own sign-off assumed, on any layout, and
flat timing of the real views checks both sides together. Sign-off, flat timing, power, the top's
own views and the ECO revision read the real views. Timed on the release 1.3 top, each pin's slack
with the budget views equalled its budget less its measured outside delay to within -17.3 to +5.2 ps,
most of which is the top's clock variation at the partition's clock pin, which the views leave on
the top's side.

The completion streams and their credits keep their real arcs at both ends. Each crosses from one
partition to the other, and each partition's budget assumes the other side as measured, so with
both budgets the top is left less than the wire between them: the first top with budget views read
-39.9 ps at global route on agent 1's stream into the checker. From release 1.7, detailed routing
and the final stage time the agent's stream outputs from their hold budget at the early end (see
`Release 1.7 stream hold`_).

The budgets were derived once, by release 1.3's rule (worst effective outside at SS plus 25 ps,
least at FF less 15 ps, one figure per group, the setup figure held where it would leave a port
less than 10 ps of its own slack), on a layout of this release: the development top of commit
411c588 with the release 1.3 partitions and budget views of the release 1.3 figures (``make
port-budgets``, 2026-12-24). Output hold figures above 0 stop at 0, since the shift mode allows no
positive minimum on an output, and the link and credit inputs keep a hold figure of 0.

.. list-table:: Budgets of release 1.4 from the development layout (ps)
   :header-rows: 1
   :widths: 30 12 12 12 12 11 11

   * - Group
     - SS outside, effective
     - FF outside, effective
     - Budget 1.3
     - Budget 1.4
     - Own setup 1.3 > 1.4
     - Own hold 1.3 > 1.4
   * - agent link inputs
     - 193.7
     - 37.0
     - 310 / 0
     - 219 / 0
     - +106.2 > +197.2
     - +24.0 > +24.0
   * - agent run control inputs
     - 318.5
     - 49.0
     - 422 / 23
     - 344 / 33
     - +119.0 > +197.0
     - +25.2 > +35.2
   * - agent register bus and trace settings
     - 579.6
     - 100.2
     - 613 / 76
     - 605 / 85
     - +110.9 > +118.9
     - +63.8 > +72.8
   * - agent stream credits
     - 544.7
     - 44.2
     - 640 / 0
     - 570 / 0
     - +11.7 > +81.7
     - +23.7 > +23.7
   * - agent link outputs
     - 359.0
     - 7.3
     - 557 / -41
     - 384 / -8
     - +63.0 > +236.0
     - +43.9 > +76.9
   * - agent stream outputs
     - 639.8
     - 15.5
     - 655 / -11
     - 665 / 0
     - +61.6 > +51.6
     - +38.7 > +49.7
   * - agent run control outputs
     - 532.1
     - 13.0
     - 589 / -38
     - 558 / -3
     - +69.4 > +100.4
     - +42.8 > +77.8
   * - agent register bus outputs
     - 549.9
     - 62.8
     - 570 / -7
     - 575 / 0
     - +96.2 > +91.2
     - +49.0 > +56.0
   * - agent trace outputs
     - 557.3
     - -25.1
     - 604 / -55
     - 583 / -41
     - +37.2 > +58.2
     - +27.4 > +41.4
   * - checker far streams
     - 688.8
     - 178.2
     - 681 / 177
     - 712 / 163 (needs 714)
     - +41.1 > +10.1
     - +146.6 > +132.6
   * - checker near streams
     - 207.0
     - 49.3
     - 280 / 14
     - 233 / 34
     - +213.9 > +260.9
     - +24.8 > +44.8
   * - checker run control and bus inputs
     - 276.3
     - 56.2
     - 347 / 24
     - 302 / 41
     - +44.1 > +89.1
     - +23.4 > +40.4
   * - checker ``rb_req``
     - 426.9
     - 166.6
     - 448 / 164
     - 452 / 151
     - +154.2 > +150.2
     - +161.8 > +148.8
   * - checker stream credits
     - 649.7
     - 20.0
     - 653 / -11
     - 675 / 0
     - +82.4 > +60.4
     - +36.5 > +47.5
   * - checker run control outputs
     - 327.0
     - 65.1
     - 322 / -16
     - 352 / 0
     - +266.6 > +236.5
     - +38.0 > +54.0
   * - checker register bus outputs
     - 343.9
     - 61.1
     - 333 / 0
     - 369 / 0
     - +365.2 > +329.2
     - +49.8 > +49.8
   * - checker trace outputs
     - 346.9
     - 63.5
     - 334 / -2
     - 372 / 0
     - +336.2 > +298.2
     - +48.7 > +50.7

The own slack columns are each partition's slack on its release 1.3 layout, read linearly at the
new figure. Held to the release 1.3 figures, the top's side of the agents' register bus inputs came
to 579.6 ps at most (641.2 ps on the release 1.3 top) and of their link inputs to 193.7 ps (394.0
ps). On that layout every agent group stayed within its release 1.3 figure. The checker's register
bus, run control and trace outputs exceeded theirs in effective terms by 10.9, 5.0 and 12.9 ps, while
their plain outside delays, which the budget views hold, stayed within (319.9, 302.2 and 321.3 ps
against 333, 322 and 334): the effective figure adds what the checker's own check reads
differently at its pins, such as the real load on an output. The far streams, which keep their real
arcs, exceeded theirs by 7.8 ps.

On the release layouts (the release run of commit a2e2cdc, both revisions) ``make
port-budgets-cover`` finds eleven of the seventeen groups covered in both revisions and six short,
the same six in each. The table gives each group's budget, its worst effective outside at SS and
least at FF on the layout the figures came from and on the release layouts, and the largest move
between them.

.. list-table:: Release 1.4 budgets against the release layouts of both revisions (ps)
   :header-rows: 1
   :widths: 28 10 10 10 10 10 10 12

   * - Group
     - Budget
     - SS, derivation
     - SS, base / ECO
     - FF, derivation
     - FF, base / ECO
     - Largest move
     - Covered
   * - agent register bus and trace settings
     - 605 / 85
     - 579.6
     - 557.4 / 557.4
     - 100.2
     - 142.1 / 142.1
     - 41.9
     - yes
   * - agent register bus outputs
     - 575 / 0
     - 549.9
     - 597.8 / 597.8
     - 62.8
     - 48.4 / 48.4
     - 47.9
     - no
   * - agent run control inputs
     - 344 / 33
     - 318.5
     - 291.1 / 291.1
     - 49.0
     - 57.3 / 57.3
     - 27.4
     - yes
   * - agent run control outputs
     - 558 / -3
     - 532.1
     - 530.2 / 530.2
     - 13.0
     - 46.7 / 46.7
     - 33.7
     - yes
   * - agent stream credits
     - 570 / 0
     - 544.7
     - 553.8 / 553.8
     - 44.2
     - 44.3 / 44.3
     - 9.1
     - yes
   * - agent link inputs
     - 219 / 0
     - 193.7
     - 175.6 / 175.6
     - 37.0
     - 31.8 / 31.8
     - 18.1
     - yes
   * - agent link outputs
     - 384 / -8
     - 359.0
     - 287.4 / 287.4
     - 7.3
     - 20.8 / 20.8
     - 71.6
     - yes
   * - agent stream outputs
     - 665 / 0
     - 639.8
     - 671.1 / 671.1
     - 15.5
     - -20.5 / -20.5
     - 36.0
     - no
   * - agent trace outputs
     - 583 / -41
     - 557.3
     - 519.9 / 519.9
     - -25.1
     - 0.9 / 0.9
     - 37.4
     - yes
   * - checker register bus outputs
     - 369 / 0
     - 343.9
     - 324.5 / 324.8
     - 61.1
     - 56.7 / 57.0
     - 19.4
     - yes
   * - checker run control and bus inputs
     - 302 / 41
     - 276.3
     - 242.6 / 242.3
     - 56.2
     - 66.4 / 66.1
     - 34.0
     - yes
   * - checker run control outputs
     - 352 / 0
     - 327.0
     - 365.7 / 366.1
     - 65.1
     - 67.2 / 67.6
     - 39.1
     - no
   * - checker far streams
     - 712 / 163
     - 688.8
     - 726.5 / 726.2
     - 178.2
     - 185.9 / 185.6
     - 37.7
     - no
   * - checker near streams
     - 233 / 34
     - 207.0
     - 223.7 / 223.4
     - 49.3
     - 36.3 / 35.9
     - 16.7
     - yes
   * - checker ``rb_req``
     - 452 / 151
     - 426.9
     - 419.2 / 418.9
     - 166.6
     - 184.3 / 184.0
     - 17.7
     - yes
   * - checker stream credits
     - 675 / 0
     - 649.7
     - 689.4 / 689.7
     - 20.0
     - 14.2 / 14.6
     - 40.0
     - no
   * - checker trace outputs
     - 372 / 0
     - 346.9
     - 317.7 / 318.0
     - 63.5
     - 47.5 / 47.8
     - 29.2
     - yes

Two causes leave the six groups short, each larger than the 25 ps margin.

- The completion streams and their credits keep their real arcs, so the top's side of them is
  not held by the budget views and moved as in earlier releases: agent stream outputs by 31.3 ps
  at SS and 36.0 ps at FF, checker far streams by 37.7 ps and credits by 39.7 ps at SS.
- The budget views hold each output's plain outside delay, from the pin, and the effective figure
  adds what the partition's own check reads differently. The agent's ``rb_rdata[9]`` from agent 0
  takes 564.1 ps outside its pin, within its 575 ps, and 597.8 ps effective: alone, the agent
  times its outputs into the 4 fF of its constraints, while the top hangs the hub's long wire on
  them. The checker's ``clear_done`` is the same case (341.2 ps plain, 365.7 ps effective, budget
  352).

Every crossing of those groups passes flat timing and each partition's own check (table below),
so flat timing bounds them, as it bounded release 1.3's eight. The next steps are a budget view for
the streams that holds the top's share alone, and output loads in the partitions' constraints
from the top's measured wires. Release 1.7 takes the first for the agent's stream hold budget
(see `Release 1.7 stream hold`_).

.. list-table:: Each partition's own worst slack at the group's pins and the worst slack of the same crossings in flat timing, base / ECO (ps)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Group
     - Own setup (SS)
     - Flat setup (SS)
     - Own hold (FF)
     - Flat hold (FF)
   * - agent register bus and trace settings
     - +125.6 / +125.6
     - +185.9 / +185.9
     - +76.0 / +76.0
     - +134.8 / +134.8
   * - agent register bus outputs
     - +80.5 / +80.5
     - +68.6 / +68.6
     - +55.2 / +55.2
     - +123.2 / +123.2
   * - agent run control inputs
     - +226.4 / +226.4
     - +279.3 / +279.3
     - +22.6 / +22.6
     - +46.9 / +46.9
   * - agent run control outputs
     - +124.0 / +124.0
     - +196.4 / +196.4
     - +52.5 / +52.5
     - +102.5 / +102.4
   * - agent stream credits
     - +43.6 / +43.6
     - +62.9 / +62.9
     - +17.9 / +17.9
     - +66.0 / +66.0
   * - agent link inputs
     - +175.1 / +175.1
     - +275.1 / +275.1
     - +17.5 / +17.5
     - +51.0 / +51.0
   * - agent link outputs
     - +198.3 / +198.3
     - +318.2 / +318.2
     - +45.4 / +45.4
     - +82.9 / +82.9
   * - agent stream outputs
     - +63.3 / +63.3
     - +62.3 / +62.3
     - +40.2 / +40.2
     - +22.4 / +22.4
   * - agent trace outputs
     - +55.1 / +55.1
     - +138.1 / +138.1
     - +41.0 / +41.0
     - +86.0 / +86.0
   * - checker register bus outputs
     - +324.9 / +325.1
     - +389.8 / +389.8
     - +42.6 / +42.3
     - +99.3 / +99.3
   * - checker run control and bus inputs
     - +40.4 / +40.1
     - +180.5 / +180.7
     - +30.6 / +30.9
     - +64.9 / +64.9
   * - checker run control outputs
     - +226.9 / +227.2
     - +267.0 / +267.0
     - +52.2 / +51.9
     - +119.5 / +119.5
   * - checker far streams
     - +32.6 / +32.3
     - +62.3 / +62.3
     - +131.6 / +132.0
     - +161.0 / +160.9
   * - checker near streams
     - +246.3 / +246.0
     - +313.9 / +313.9
     - +16.3 / +16.7
     - +22.4 / +22.4
   * - checker ``rb_req``
     - +142.5 / +142.2
     - +175.3 / +175.3
     - +157.3 / +157.7
     - +190.7 / +190.7
   * - checker stream credits
     - +67.4 / +67.7
     - +62.9 / +62.9
     - +44.0 / +43.7
     - +66.0 / +66.0
   * - checker trace outputs
     - +303.6 / +303.9
     - +406.3 / +406.2
     - +42.6 / +42.2
     - +99.4 / +99.4

No crossing needed a register stage in the top: with the top held to its budgets, every agent group
keeps at least 51.6 ps of its own setup slack at the new figures, and the hub's latencies stay as
release 1.3 states them.

Release 1.7 stream hold
-----------------------

With real arcs at both ends of the completion streams, the top's repair held each stream crossing
as flat timing times it and no further. On release 1.6's layouts every crossing passed flat timing,
but the near streams, from A1 and A2 across the 4.32 um channels, fell short of the agent's stream
hold budget: ``make port-budgets-cover`` read the least effective outside delay of the agent's
stream outputs at FF as -20.1 ps against the budget of 0 (``u_agent2/cmp_data[161]``, both
revisions). The agent's own sign-off times those outputs against an outside of at least 0 ps at
FF, so the layout no longer kept the contract that the agent was signed off against.

From release 1.7 the top's detailed routing and final stage read route budget views. They are the
budget views with one change: the agent's stream outputs (``cmp_valid``, ``cmp_data``) take their
early clock-to-output arc from their hold budget, I + Uh - B_min divided by the top's early cell
derate as for every budgeted output, and keep their real late arc. The checker's stream inputs and
both ends of the credits keep their real arcs. The routed repair then times each stream's hold from
the agent's budgeted departure to the checker's real input check, with the flow's 10 ps hold
margin, and adds the delay that the top's side lacks; setup stays timed on the real arcs at both
ends. Placement, the tree and global routing read the budget views as before, so the layout up to
global routing is the one the budget views give, and the stream delay goes in as the last repair,
on routed wires. The generator fails if a budgeted early time would exceed the least value of the
real late arc, which the timer would then take as the late departure.

A trial that read the route budget views from the floorplan on moved the hub's placement and left
the register bus 16.7 ps short of setup in the flow, so the stream delay is kept to the last
repair (run record Release 1.7).

On the release layouts (the release run of commit 7f12a80, both revisions, sign-off's extraction)
every budget group covers its layout. The figures of the stream groups, against release 1.6:

.. list-table:: The stream budgets against the release layouts of releases 1.6 and 1.7 (ps)
   :header-rows: 1
   :widths: 40 14 23 23

   * - Group and figure
     - Budget
     - Release 1.6
     - Release 1.7
   * - agent stream outputs, least effective outside at FF
     - 0
     - -20.1 (short)
     - +2.1
   * - agent stream outputs, worst effective outside at SS
     - 665
     - 623.8
     - 623.8
   * - checker near streams, worst effective outside at SS
     - 233
     - 217.4
     - 226.1
   * - checker near streams, least effective outside at FF
     - 34
     - 36.5
     - 55.0
   * - checker far streams, SS and FF
     - 712 / 163
     - 658.3, 175.5
     - 658.2, 175.5

The routed repair added 542 hold buffers, on the near streams in the channels on either side of the
checker, and the top's netlist grew from 31,226 to 31,767 cells (cell area 3,754.4 to 3,796.2
um^2). The flow's setup slack after the routed repair stayed at +1.2 ps, and sign-off's top setup
and hold slack at +24.2 and +11.1 ps. The worst hold crossing in flat timing at FF moved from agent
2's stream (22.0 ps) to a scan input of agent 0 (28.2 ps). Both stream groups cover their budgets by
less than the derivation's margins, 2.1 ps at FF and 6.9 ps at SS: the repair works to the flow's
10 ps hold margin against the checker's view, and the hierarchy on sign-off's extraction reads less.

ECO readiness
=============

The ECO raises the mesh links' input and output delays to 473 ps and moves the trace bus to the east
end of the south edge, with its 409 ps. The clock tree, the SRAMs, the partition placement and all
other pins stay frozen, at most 5% of any level's cells change, and any new flop joins an existing
clock leaf and scan chain. Since release 1.2 the ECO revision also carries a fix of the checker's
TRACE_LOST (see `TRACE_LOST fix`_), and the whole revision changes metal and via layers only. We
prepare the base as follows.

- Mesh port flops sit at their pins from the first floorplan, with no logic between flop and pin.
  The credit and valid input port flops have no reset, since ``link_up``, which reset clears,
  discards what they hold until the link is up. The base is checked at 473 ps on the mesh ports
  (see `Clocking`_).
- The trace output registers sit at the south-east corner, in a placement region in the east
  column's lower half, within reach of both the east-edge pins and the south-edge pins at the east
  end, with the 473 ps that the 409 ps budget leaves.
- The top's chains keep far more than the 100 free places that a trace retiming stage of 73 flops needs,
  and such a stage is about 1% of the top's 7,335 cells at trial synthesis, well under the 5%.
- Every level places spare cells (see `Spare cells`_), so a functional fix found after the masks are
  cut needs new metal and via masks only.

One item is open. The hub (register master, run controller and trace selector) and the AHB-Lite
bridge are placed by the placer, not by regions. Release 1.4 tried regions for each again, and none
routed (see `Hub placement`_).

The ECO revision came out as prepared. The script on the base's routed top places the 73 trace pins on
M5 at the south edge's east end, from x 728.65 to 739.79 um, and routes their nets again. No other
pin, wire or cell changes: the mesh ports meet 473 ps with the base's tree and port flops, and the
trace outputs keep 153 ps of setup slack, so no repair or retiming stage is needed. Its constraints
are the base's with the mesh budget at 473 ps, and its sign-off freezes ports, netlist, logic, clock
tree, placement, pins and outline against the base's final layout with only the trace pins excepted
(run record ECO revision). On release 1.1 it again changed no cell, and the trace outputs keep 110.3 ps
at their south-edge pins (run record Release 1.1 signed off). The script has no repair of its own
that uses spares: a change that missed timing would stop it.

Spare cells
-----------

A metal fix here is one of three kinds: a register bit with its next-state logic, an inverted or
gated term, or a buffer on a long net. A spare group holds the cells for one fix of each kind that
the TRACE_LOST fix or a one-bit state change would need, on one tie cell. Every cell is LVT, the
library of the flops and the tree, so a fix is no slower than the logic around it.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Count
     - Use
   * - ``SDFHx1``
     - 1
     - a register bit, on an existing clock leaf and chain once used
   * - ``AO22x1``
     - 2
     - a next state ORed with a loaded value, or a multiplexer with an inverter
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a gated or inverted two-term function
   * - ``XOR2x1``
     - 1
     - a parity, compare or toggle bit
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - a gated term
   * - ``BUFx4f``
     - 1
     - a buffer on a long net
   * - ``INVx1``
     - 3
     - complements for the terms above
   * - ``TIELOx1``
     - 1
     - ties every input of the group low

A group takes 5.78 um of row, 1.56 um2. A scripted stage right after global placement puts each group
at a point of an even grid over the level's logic area and each of its cells into the free span of a
row nearest that point, outside the rows cut for the macros and their halos, taps, blockages and
other spares. The cells are then held FIRM, so that legalization, the tree and every repair place
around them. In the top the groups stand along the north and south bands and in the end columns,
and none in the channels between partitions.

.. list-table:: Spares by level (farthest register along x and y, release 1.1's global placement)
   :header-rows: 1

   * - Level
     - Groups
     - Grid
     - Spare cells
     - Area
     - Farthest register
   * - aex_agent
     - 25
     - 5 x 5, one to every 23 x 19 um
     - 325
     - 39.0 um2, 0.35% of the core
     - 21 um
   * - aex_checker
     - 36
     - 9 x 4, one to every 26 x 24 um
     - 468
     - 56.2 um2, 0.25% of the core
     - 26 um
   * - aex_top
     - 20
     - 9 on each band, 1 in each end column
     - 260
     - 31.2 um2
     - 91 um (a register of the run controller in a channel)

That is about 1% of each level's routed cells. The stated reach, along x and y, is 30 um in a
partition and 100 um in the top, and the spare stage reports the farthest register on every run.

A fix costs more than its wire. The TRACE_LOST fix below put one AO22 and a round trip of about 25 um
on the counter's next state, which took 128 ps (bit 0) and 108 ps (bit 1) from those paths at SS (run
record Release 1.2 development). Timed stage by stage on release 1.2's base and fixed checkers (run
record Release 1.3, path reports of bit 0 at SS), the 127.9 ps of bit 0 split into 75.6 ps in the AO22
and its wires, 44.4 ps more in the AND3 that now drives the longer wire to the spare, 11.4 ps more of
setup at the flop from the slower edge, and -3.5 ps in the stages ahead. So a metal fix can go only
on a path with well over 100 ps to spare. The checker's far stream inputs, the
bank loop and the top's mesh and trace ports have far less, and take no metal fix. A change there
needs new masks.

Every input of a group, the flop's ``D``, ``SI``, ``SE`` and ``CLK`` included, is tied low through the
group's ``TIELOx1``, and every output is left open. The gates therefore never switch and cost leakage
alone, and the flop draws no clock power. At TT the spares leak 0.34 uW in an agent partition, 0.48 uW in the
checker and 0.27 uW in the top, 2.1 uW in the hierarchy, under 0.01% of its power on the workload
(run 021, OpenSTA's power report on the spare instances). A spare flop is on no chain and has no clock, so the tree
builder never sees it, the floorplan and scan checks count spare flops apart, and the partitions'
views leave them out of the mean clock insertion. The resizer may not size, buffer or remove a spare
gate or a tie net. The flop carries no such mark, because the tree builder stops at a flop that does.
Cells are named ``spare_<group>_<cell>`` and tie nets ``spare_<group>_tie_lo``, so a query by name
finds them.

A metal fix takes the unused spares nearest the logic it changes, takes their inputs off the tie net
and wires them in. A flop's ``CLK`` then goes to an existing leaf net, its ``SE`` to the chain's scan
enable, and its ``SI`` and ``QN`` into the chain between two flops of that leaf. The sign-off's frozen
clock tree counts the new sink, so that revision lists the flop as an exception with its reason. The
nets that change lose their wires and are routed again, and no cell is added, moved or removed, so
only metal and via layers differ from the base.

TRACE_LOST fix
--------------

In the base a clearing write to the checker's TRACE_LOST sets it to 0 and drops any loss that the
trace records in the same cycle, while the top's TRACE_LOST counts such a loss after the clear.
Release 1.2 gives the checker the top's rule: a clearing write loads the losses of its own cycle (0
to 3). A loss in the cycle of a clear is then counted by both counters alike, and software that sums
the losses it read before each clear and after the last one misses none. The change stands as a
patch to the RTL, the reference model, the interface text and the bench, and make applies it to a
copy, so the base's files stay as they are.

A cycle loses at most three events, so bits 2 and up of the count are 0 after a clear under either
rule, and the fix changes bits 0 and 1 alone. The base's next state of bit i is ``hold AND sum[i]``,
where ``hold`` is 1 outside reset and outside a clearing write. The fixed next state is

    D[i] = next[i] OR (clear AND lost[i])

with ``clear = reset_n AND NOT hold``, which is 1 exactly in a clearing cycle outside reset. That
takes six spare cells of one group: an inverter and a NOR2 for ``clear``, and for each bit an
inverter, since the loss register gives ``QN``, and an AO22 with both A inputs on the old next state.

The script on the base's routed checker finds the two count registers and the loss registers by their
RTL names, the ``hold`` term as the one net that feeds both bits' next-state AND gates, and the reset
as the net of ``core_rst_n``'s buffer tree nearest the chosen inverter. It stops if any of these is
not found as expected, and the proof against the patched RTL's synthesis confirms what it found. It
logs every connection that it changes, routes the changed nets alone and writes the revision's
database, netlist, SPEF, GDS and timing views. The views keep the base's LEF, and make fails if the
revision's own LEF differs from it.

RTL freeze
==========

We declare RTL freeze with the RTL and memory models as they stand at commit 311f214, the last
change to ``rtl/`` and ``macros/``. From here on an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason. The outline above is fixed with it.

At freeze every level's bench passes and the sign-off command's coverage and mutant checks meet
their bars, in the release run from a clean checkout after the one change below (run record
Release 1.0). The agent's figures and the top's mutant figure rose from the release before it,
when two more bench runs caught the ORT probe mutant and the checker trace's sum-only mutant.

.. list-table:: Coverage and mutants at RTL freeze
   :header-rows: 1

   * - Level
     - Lines covered
     - Branches covered
     - Mutants caught, all and control
   * - aex_agent
     - 99.3%
     - 98.5%
     - 100%, 100%
   * - aex_checker
     - 98.7%
     - 97.8%
     - 100%, 95%
   * - aex_top
     - 99.1%
     - 98.4%
     - 93.3%, 100%

The last change before freeze took the reset off the top's mesh credit and valid input port flops
(see `ECO readiness`_). CI measures coverage at every level from freeze on.

One RTL change followed freeze, on a failing run. In the stress run's case with one request credit
in 51 cycles, an agent partition reported ``init_done`` while its agents' last INIT stores still
waited in their request slots, so the run left INIT with 496 of 512 stores answered and hung in RUN.
Since commit b23e9f4 an agent reports its INIT and readback sequences finished only once its request
slot is empty.

The clock gates of release 1.1 (see `Clock gating`_) are RTL changes after freeze for the power goal.
Each commit names the lines of the release 1.0 power tables that call for it. They change no port,
and the bench, which is fixed from release 1.0 on, passes unchanged on them.

Protocol models
===============

Two small Murphi models check the protocols beside the RTL. The link model holds the messages of one
mesh link, in which a message that a state doesn't expect is an error. The bank model holds one
checker bank cycle by cycle, with its queues, credits, bypass and the stall back to the agent
partition. Both check ownership, data, order and deadlock. ``make model`` runs them outside CI, on two
threads with a limit of 300 s each, together with variants that break one rule each and must stop on
their own error, so every check is seen to fail once. The whole run takes about six minutes.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 26 16 10 48

   * - Run
     - States
     - Time
     - Result
   * - link
     - 8,686,135
     - 102 s
     - no error
   * - link, monitor keeps the agent's own reservation
     - 8,702,175
     - 100 s
     - no error
   * - link, request credits before old requests are done
     - 1,626
     - 0 s
     - stops: sums differ from memory after the run
   * - link, ``link_up`` rises early
     - 9
     - 0 s
     - stops: request credits not conserved
   * - link, LL with a request outstanding to its word
     - 105,528
     - 1 s
     - stops: successful SC returns another old value
   * - link, ORT entry freed at the SC's issue
     - 709,707
     - 8 s
     - stops: successful SC returns another old value
   * - bank pipeline
     - 3,457,012
     - 98 s
     - no error
   * - bank, no bypass
     - 175,100
     - 4 s
     - stops: bank adds to a stale sum
   * - bank, one initial credit too many
     - 3,745
     - 0 s
     - stops: push into a full queue
   * - bank, stall limited to 4 cycles
     - 402,134
     - 10 s
     - stops: completion stalled more than 4 cycles

The link model has two agents with two ORT entries each, two words, two credits each way, one core
reset at any point and a short run after it. Values are counted modulo four. It leaves out loads and
the readback, the other three links, the phases after RUN, the response buffer's own entries, a
second reset and longer runs. The bank model has two streams, one bank of two rows and a queue of two
slots per stream. It leaves out the other banks and streams, the queue depth of four, the clear, the
readback compare, the lock-owner rings and the stall for a ring read.

The models led to these decisions.

- The stop's signals reach the block in order through a fixed latency, and a request or credit that
  the block sends before a core reset reaches the stop before ``link_up`` falls.
- ``link_up`` may rise again only after every response and credit that the stop sent before it saw
  ``link_up`` fall has reached the block. Its minimum low time of 18 cycles (see `Link`_) must cover
  the stop's reaction and the wire latency both ways. Without this a credit granted before the reset
  is counted after it.
- After ``link_up`` rises the stop grants request credits only once every request it took before the
  fall has been performed. Without this an INIT store issued before the reset is performed after the
  next run's first fetch-add, and the compare fails on a correct fabric.
- With the agents' LL/SC rule (see `Agents`_) the outcome does not depend on whether the fabric's
  monitor clears a reservation on the agent's own write, so that choice is left to the fabric.
- The bank's one-deep bypass is needed and enough. Without it, two back-to-back completions to one row
  add the second to the value read at the edge that writes the first.
- Reading a queue slot one cycle after its pop is safe, because a completion that uses the returned
  credit reaches the queue four edges after the read.
- The stream credits at reset must equal the queue depth. One more lets a burst from one stream
  overflow its queue.
- With two slots per stream, a completion waits at most five cycles at the stall point when three
  completions of each stream go to one bank in three cycles.

.. list-table:: Counterexamples and the bench runs that cover them
   :header-rows: 1
   :widths: 38 62

   * - Counterexample
     - Bench run
   * - request credits before old requests are done
     - ``core_reset`` (reset with old requests held in the fabric) and ``review`` (drain time-out with
       old requests, then a core reset)
   * - ``link_up`` rises early
     - ``core_reset`` (resets of the minimum length in every phase, with credits and responses in
       flight)
   * - LL with a request outstanding to its word, entry freed at the SC's issue
     - ``review`` (the fabric performs an agent's own requests in any order around its LL/SC, and its
       monitor keeps a writer's own reservation). ``stress`` also chooses at random, for each of its
       three runs, whether the monitor keeps a writer's own reservation
   * - no bypass
     - ``contention`` (back-to-back updates of one word from every partition)
   * - one initial credit too many
     - ``contention`` (bursts of completions to one bank, with the stream queues' overflow check
       that the gate-check build binds into every queue)
   * - stall limited to 4 cycles
     - ``contention`` (every agent on one word, one completion per cycle with no loss)
