=======================
Ashbourne-AEX interface
=======================

This is what is seen at the ports and registers of ``aex_top`` and of its partitions, ``aex_agent`` and
``aex_checker``. The behaviour behind it, and the reasons for it, are in the Ashbourne-AEX
specification. All ``core_clk`` ports are sampled and driven on the rising edge. Widths and field
positions are those of the shared package ``aex_pkg``.

Top ports
=========

.. list-table:: ``aex_top``
   :header-rows: 1
   :widths: 24 6 7 12 14 37

   * - Port
     - Dir
     - Width
     - Clock
     - Edge of die
     - Description
   * - ``core_clk``
     - in
     - 1
     - clock
     - north, middle
     - core clock, 0.909 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core-domain reset, active low, asserted asynchronously
   * - ``mesh<n>_req_valid``
     - out
     - 1
     - ``core_clk``
     - north, quarter n
     - request valid, from a port flop. 0 in reset and while ``mesh<n>_link_up`` is 0
   * - ``mesh<n>_req_data``
     - out
     - 192
     - ``core_clk``
     - north, quarter n
     - request (see `Request`_), from port flops. Meaningful only with valid
   * - ``mesh<n>_req_credit``
     - in
     - 1
     - ``core_clk``
     - north, quarter n
     - one request credit per cycle in which it is 1. Ignored while ``mesh<n>_link_up`` is 0
   * - ``mesh<n>_rsp_valid``
     - in
     - 1
     - ``core_clk``
     - north, quarter n
     - response valid. Ignored while ``mesh<n>_link_up`` is 0
   * - ``mesh<n>_rsp_data``
     - in
     - 96
     - ``core_clk``
     - north, quarter n
     - response (see `Response`_)
   * - ``mesh<n>_rsp_credit``
     - out
     - 1
     - ``core_clk``
     - north, quarter n
     - one response credit per cycle in which it is 1, from a port flop. 0 in reset and while
       ``mesh<n>_link_up`` is 0
   * - ``mesh<n>_link_up``
     - out
     - 1
     - ``core_clk``
     - north, quarter n
     - link up (see `Link rules`_), from a port flop. 0 in reset
   * - ``trace_valid``
     - out
     - 1
     - ``core_clk``
     - east, south end (ECO: south, east end)
     - trace event valid, from an output register. 0 in reset
   * - ``trace_data``
     - out
     - 72
     - ``core_clk``
     - as ``trace_valid``
     - trace event (see `Trace`_). Meaningful only with valid
   * - ``ahb_hclk``
     - in
     - 1
     - clock
     - west
     - AHB-Lite clock, 2.5 ns, asynchronous to ``core_clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - ``ahb_hclk``
     - west
     - AHB-Lite reset, active low, asserted at any time, released synchronously
   * - ``ahb_hsel``
     - in
     - 1
     - ``ahb_hclk``
     - west
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``ahb_hclk``
     - west
     - byte address (see `Register map`_)
   * - ``ahb_htrans``
     - in
     - 2
     - ``ahb_hclk``
     - west
     - NONSEQ and SEQ start an access, IDLE and BUSY are ignored
   * - ``ahb_hwrite``
     - in
     - 1
     - ``ahb_hclk``
     - west
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``ahb_hclk``
     - west
     - must be 2 (32 bits)
   * - ``ahb_hburst``
     - in
     - 3
     - ``ahb_hclk``
     - west
     - ignored, every beat is a single access
   * - ``ahb_hprot``
     - in
     - 4
     - ``ahb_hclk``
     - west
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``ahb_hclk``
     - west
     - write data, held by the master through the wait states
   * - ``ahb_hready``
     - in
     - 1
     - ``ahb_hclk``
     - west
     - bus ready
   * - ``ahb_hrdata``
     - out
     - 32
     - ``ahb_hclk``
     - west
     - read data, valid in the last cycle of an OKAY read
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``ahb_hclk``
     - west
     - 0 during wait states, 1 in reset
   * - ``ahb_hresp``
     - out
     - 1
     - ``ahb_hclk``
     - west
     - 1 for ERROR, 0 (OKAY) in reset
   * - ``irq``
     - out
     - 1
     - ``ahb_hclk``
     - west
     - run done (see the specification, section Run controller), registered in ``ahb_hclk``. 0 in AHB
       reset
   * - ``scan_en``
     - in
     - 1
     - none
     - west
     - scan shift enable, 1 in ``shift``
   * - ``test_mode``
     - in
     - 1
     - none
     - west
     - test mode, 1 in ``shift``. Passes ``core_rst_n`` straight to the core domain
   * - ``scan_in``
     - in
     - 54
     - scan
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 54
     - scan
     - west
     - chain outputs AND ``scan_en``, so 0 in ``func``

The chain order of ``scan_in`` and ``scan_out`` is: bits 0 to 5 the top's own chains, bits 6 + 8p to
13 + 8p the chains of agent partition p, and bits 38 to 53 the checker's chains.

Partition ports
===============

Every partition output is driven from a flop, and every input but the constant ``part_id`` comes from a
flop in the top or in the other partition, through top wiring and at most an AND gate. ``core_rst_n`` of
each partition is a synchronous active-low reset from the last stage of the top's reset pipeline.

.. list-table:: ``aex_agent`` (instances ``u_agent0`` to ``u_agent3``)
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - chains. ``scan_out`` is 0 in RTL and connected by the flow after stitching
   * - ``part_id``
     - in
     - 2
     - strap, p for ``u_agent<p>``. The partition holds global agents 4p to 4p+3
   * - ``link_up``
     - in
     - 1
     - link p is up
   * - ``req_valid``, ``req_data``
     - out
     - 1, 192
     - request, at most one per cycle, only against a request credit. ``req_data`` carries the
       word's byte offset 8w in its address field. The top registers the request as it arrives
       and adds BASE in the next cycle, so it is at ``mesh<p>_req_data`` two cycles after it
       leaves the partition
   * - ``req_credit``
     - in
     - 1
     - request credit pulse from the mesh, 0 while ``link_up`` is 0
   * - ``rsp_valid``, ``rsp_data``
     - in
     - 1, 96
     - response from the mesh, valid 0 while ``link_up`` is 0. Cycle 0 is the cycle in which the
       response is at this input
   * - ``rsp_credit``
     - out
     - 1
     - response credit pulse. Eight pulses on consecutive cycles after ``link_up`` rises, then one
       for every response taken from the buffer. It is at ``mesh<p>_rsp_credit`` two cycles later
   * - ``cmp_valid``, ``cmp_data``
     - out
     - 1, 173
     - completion to the checker (see `Completion`_), at most one per cycle
   * - ``cmp_credit``
     - in
     - 4
     - bit b pulses once for each completion to bank b that the checker has popped. The partition
       starts with 4 credits per bank
   * - ``run_phase``
     - in
     - 3
     - run phase (see `Run phases`_). Registered again inside
   * - ``init_done``
     - out
     - 1
     - the partition's 128 INIT stores are answered and its pipeline is empty. 1 only in INIT
   * - ``run_done``
     - out
     - 1
     - every agent has issued its operations and has no LL/SC pair waiting. 1 only in RUN
   * - ``drained``
     - out
     - 1
     - every ORT, the response buffer and the completion pipeline are empty, in any phase
   * - ``readback_done``
     - out
     - 1
     - partitions 1 and 2: their 256 READBACK loads are answered and the pipeline is empty, 1 only in
       READBACK. Partitions 0 and 3: always 1
   * - ``ort_busy``
     - out
     - 20
     - busy bit of each ORT entry, bit 5a + t for local agent a and tag t
   * - ``rb_req``, ``rb_write``, ``rb_addr``, ``rb_wdata``
     - in
     - 1, 1, 6, 32
     - register bus request (see `Register bus`_)
   * - ``rb_ack``, ``rb_error``, ``rb_rdata``
     - out
     - 1, 1, 32
     - register bus response
   * - ``trace_mode``, ``trace_bank``, ``trace_agent``
     - in
     - 2, 2, 4
     - TRACE_CONTROL fields
   * - ``ev_valid``, ``ev_data``
     - out
     - 1, 64
     - trace event: issues of ``trace_agent`` in mode 2 if it is local, errors in mode 3

.. list-table:: ``aex_checker`` (instance ``u_checker``)
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as the agent partition
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - chains. ``scan_out`` is 0 in RTL
   * - ``cmp<p>_valid``, ``cmp<p>_data``
     - in
     - 1, 173
     - completion stream from agent partition p, taken into the ingress register in cycle 4
   * - ``cmp<p>_credit``
     - out
     - 4
     - credit pulses to partition p, bit b for bank b, one per completion popped
   * - ``run_phase``
     - in
     - 3
     - run phase. Registered again inside
   * - ``clear_done``
     - out
     - 1
     - every bank row has been zeroed. 1 only in CLEAR
   * - ``idle``
     - out
     - 1
     - no completion in the ingress registers, queues or bank pipelines, and no clear in progress
   * - ``compare_done``
     - out
     - 1
     - 512 READBACK completions compared. 1 only in READBACK and COMPARE
   * - ``compare_pass``
     - out
     - 1
     - valid with ``compare_done``: no word failed
   * - ``rb_*``
     - in, out
     -
     - register bus, as the agent partition
   * - ``trace_mode``, ``trace_bank``, ``trace_agent``
     - in
     - 2, 2, 4
     - TRACE_CONTROL fields
   * - ``ev_valid``, ``ev_data``
     - out
     - 1, 64
     - retirements of ``trace_bank`` in mode 1, mismatches in mode 3

Link protocol
=============

Each of the four links is credited in both directions and synchronous to ``core_clk``. Link n belongs
to agent partition n.

Request
-------

.. list-table:: ``mesh<n>_req_data``
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Value
   * - [2:0]
     - opcode
     - 0 load, 1 store, 2 fetch-add, 3 swap, 4 CAS, 5 LL (load-exclusive), 6 SC (store-conditional)
   * - [6:3]
     - agent
     - global agent number, 0 to 15
   * - [9:7]
     - tag
     - the agent's ORT index
   * - [57:10]
     - address
     - byte address BASE + 8w mod 2^48, for word w
   * - [121:58]
     - operand
     - store, swap, CAS and SC: the new value. Fetch-add: the addend, 1 to 255. Load and LL: 0
   * - [185:122]
     - compare
     - CAS: the compare value. Otherwise 0
   * - [191:186]
     - zero
     - 0

Response
--------

.. list-table:: ``mesh<n>_rsp_data``
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Value
   * - [2:0]
     - opcode
     - the request's opcode
   * - [6:3]
     - agent
     - the request's agent
   * - [9:7]
     - tag
     - the request's tag
   * - [11:10]
     - status
     - 0 OK, 1 FAIL (a failed CAS or SC), 2 ERROR
   * - [75:12]
     - old value
     - the word's value before the operation
   * - [95:76]
     - version
     - the word's update number before the operation, 20 bits, wrapping

What the stop does
------------------

Each operation is atomic on its word. The stop may perform the requests of a link in any order and
answer them in any order, and answers each request exactly once while ``mesh<n>_link_up`` stays 1.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Operation
     - Effect on the word
     - Status
   * - load
     - none
     - OK
   * - store
     - value = operand, version = 0
     - OK
   * - fetch-add
     - value = value + operand, version + 1
     - OK
   * - swap
     - value = operand, version + 1
     - OK
   * - CAS
     - if value = compare: value = operand, version + 1
     - OK if written, else FAIL
   * - LL
     - sets the agent's reservation on the word
     - OK
   * - SC
     - if the agent's reservation on the word is valid: value = operand, version + 1. The
       reservation is cleared either way
     - OK if written, else FAIL

Every write to a word clears every other agent's reservation on it. Whether it also clears the writing
agent's own reservation is the fabric's choice, because an agent never writes its reserved word between
its LL and its SC, and the outcome is the same either way. The response carries the value and version
from before the operation.

Credits
-------

- The block sends a request only against a request credit. Each cycle with ``mesh<n>_req_credit`` = 1
  grants one. The block counts up to 255 credits, so the stop grants at most 255 beyond the requests it
  has received.
- The stop sends a response only against a response credit. Each cycle with ``mesh<n>_rsp_credit`` = 1
  grants one. The block grants 8 after ``mesh<n>_link_up`` rises and one more for every response it
  has taken from its buffer, so at most 8 responses are ever in flight toward it.
- Request and response each move at most one per cycle.

Link rules
----------

- ``mesh<n>_link_up`` is 0 while the core domain is in reset and for 17 cycles after the reset ends,
  then 1 until the next core reset. After a core reset of the minimum length it is 0 for at least 18
  cycles.
- Every credit and response that the stop sent before it saw ``mesh<n>_link_up`` fall reaches the
  block's pins while ``mesh<n>_link_up`` is still 0.
- While it is 0, the stop sends nothing, counts no credits and discards its responses to requests that
  it took before. The block sends no request and no response credit, and ignores
  ``mesh<n>_req_credit`` and ``mesh<n>_rsp_valid``.
- When it rises both sides start counting credits from zero. The block sends its 8 response credits on
  the following cycles.
- After it rises the stop grants request credits only once every request that it took before the
  reset has been performed.
- A response whose agent is not in the link's partition, or whose tag names an empty ORT entry, is
  dropped and counted in DROPPED. A response with status ERROR, or with FAIL for an operation other
  than CAS and SC, is counted in STATUS_ERRORS and changes no word's sum or signature, except that a
  READBACK load is compared as usual with the value and version that it returns.

Completion
==========

.. list-table:: ``cmp_data``, agent partition to checker
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Value
   * - [8:0]
     - word
     - word number. Bits [1:0] select the bank, [8:2] the row
   * - [12:9]
     - agent
     - global agent number
   * - [15:13]
     - opcode
     - the request's opcode
   * - [16]
     - success
     - CAS: old == compare, 0 with an ERROR status. SC: status OK. Other operations: 1 unless the
       status is FAIL or ERROR
   * - [17]
     - readback
     - a READBACK load
   * - [36:18]
     - sequence
     - swap, CAS, SC: bits [18:0] of the written value's sequence. INIT store: the word. Else 0
   * - [100:37]
     - delta
     - new - old (see the specification, section Completions)
   * - [164:101]
     - signature
     - H(new, n_new) - H(old, n_old)
   * - [172:165]
     - stamp
     - low 8 bits of the partition's cycle counter in cycle 0, taken with the response (see `Trace`_)

A completion is sent for every response that names a busy ORT entry, INIT stores and READBACK loads
included. It leaves the partition in cycle 3 without contention and reaches the bank in cycle 8. The
partition sends a completion to bank b only while it holds a credit for b.

Run phases
==========

``run_phase`` values: 0 IDLE, 1 CLEAR, 2 INIT, 3 RUN, 4 DRAIN, 5 READBACK, 6 COMPARE, 7 DONE. A run is
active in phases 1 to 6. The top's STATUS shows the run controller's phase. Each partition registers
its copy twice on the way, so it sees a phase change 2 cycles after STATUS can show it.

Register access
===============

AHB-Lite
--------

- The bridge takes an access in a cycle with ``ahb_hsel``, ``ahb_hready`` and its own
  ``ahb_hreadyout`` at 1 and ``ahb_htrans`` NONSEQ or SEQ. Every access takes wait states, and their
  number isn't fixed, because the two clocks are asynchronous. With the address phase at edge A and the
  core domain running, an access to a top register ends at about edge A+9 and one to a partition
  register at about A+10 to A+11. It takes longer after an AHB reset or with a ring read. The write
  data is taken at the first edge of the data phase.
- Only 32-bit aligned accesses are legal (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0).
- ERROR is the two-cycle AHB-Lite response (``ahb_hresp`` 1 with ``ahb_hreadyout`` 0, then both 1).
  An access answered ERROR has no effect.
- A read's data is on ``ahb_hrdata`` in the cycle in which ``ahb_hreadyout`` returns to 1 with OKAY.
- The address's bits [11:8] select a block and bits [7:2] a register in it.

.. list-table:: Blocks
   :header-rows: 1
   :widths: 20 30 50

   * - ``ahb_haddr[11:8]``
     - Block
     - Registers
   * - 0
     - top
     - `Top registers`_
   * - 1
     - checker
     - `Checker registers`_
   * - 2 to 5
     - agent partition 0 to 3
     - `Agent partition registers`_
   * - 6 to 15
     - none
     - read 0, write ignored, OKAY

.. list-table:: ERROR cases
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Notes
   * - ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0
     - answered by the bridge, never sent to the core domain
   * - the core domain is in reset, or not yet ready after it
     - see `Overlap with a core reset`_
   * - ``ahb_hresetn``'s synchronized copy falls while the bridge holds the access, and the bridge is
       not reset (a low pulse shorter than the minimum)
     - not sent to the core domain
   * - a write to a configuration register while a run is active
     - top: BASE_LO, BASE_HI, DRAIN_LIMIT, READBACK_LIMIT, TRACE_CONTROL. Checker: RING_INDEX. Agent
       partition: OP_COUNT, MIX, WORDS, SEED of every agent, and RING_INDEX
   * - a read of ring data while a run is active
     - checker: RING_DATA. Agent partition: RING_DATA_LO, RING_DATA_HI

Every other access is answered OKAY. A read of an unused offset returns 0, and a write to an unused
offset or to a read-only register is ignored.

Overlap with a run
------------------

Whether a run is active is decided in the block that holds the register, in the cycle in which it
takes the request, from the phase that it sees. The AHB-Lite port carries one access at a time, and
each takes more cycles than a phase change needs to reach every block, so an access that follows the
response to a START always finds the run active everywhere, and one that follows a STATUS read showing
IDLE or DONE finds it inactive everywhere.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Access
     - No run active (IDLE, DONE)
     - Run active (CLEAR to COMPARE)
   * - configuration register write
     - performed
     - ERROR, no effect
   * - ring data read
     - entry data
     - ERROR
   * - status or counter read
     - value
     - current value. Counters move, and two registers are not read at one instant
   * - CONTROL START
     - starts a run, unless START is blocked, where it is ignored
     - ignored
   * - CONTROL ABORT
     - ignored
     - aborts the run (see the specification, section Run controller)
   * - CONTROL IRQ_CLEAR, IRQ_ENABLE write, TRACE_LOST write
     - performed
     - performed

Writes to CONTROL are always answered OKAY, whether or not they take effect. A write that sets several
CONTROL bits does each.

Overlap with a core reset
-------------------------

Let C be the first ``core_clk`` edge at which the reset synchronizer samples ``core_rst_n`` at 0, and D
the first at which it samples it at 1 again. The flops of the top and the checker hold their reset
values from edge C+4 to edge D+3, and those of the agent partitions from edge C+5 to edge D+4. The
register master takes accesses again from edge D+20. The bridge learns this
from the core-ready level through its synchronizer, two ``ahb_hclk`` edges later, and the top's
acknowledge toggle follows the bridge's request toggle while the core domain is in reset or not ready.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Where the access is at edge C+4
     - Outcome
   * - answered by the register master (acknowledge toggle flipped)
     - its own response, OKAY or ERROR by the rules above. A write's effect is undone by the reset
   * - taken by the register master, not yet answered
     - ERROR. A write may have reached its register before its block's reset, which undoes it
   * - launched by the bridge, not yet taken
     - ERROR, not performed
   * - held by the bridge when core-ready is seen at 0
     - ERROR, never launched
   * - address phase after core-ready is seen at 0, until it is seen at 1 again (about 20
       ``core_clk`` cycles after D plus two ``ahb_hclk`` edges)
     - ERROR, never launched. This includes an access in the first cycle after ``core_rst_n`` rises

"Undone by the reset" means that after edge C+5 every register holds its reset value, whatever the
access wrote. SRAM contents are not reset, so ring data written before the reset stays readable.

Overlap with an AHB reset
-------------------------

Let R be the first ``ahb_hclk`` edge at which the bridge's synchronizer samples ``ahb_hresetn`` at 0.
The bridge's flops take their reset values at edge R+2 and hold them while the pin is 0.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Where the access is at edge R+2
     - Outcome
   * - answered
     - as answered
   * - launched to the core domain (at edge R+1 or earlier, which the bridge allows only when the pin
       was still high at the access's data edge)
     - performed in full with its own address and data, or not at all, by the core domain. No
       response reaches the AHB-Lite master, whose transfer the reset has ended
   * - held by the bridge, not launched
     - never performed
   * - while ``ahb_hresetn`` is 0
     - ``ahb_hreadyout`` 1, ``ahb_hresp`` OKAY, no access taken
   * - address phase in the first cycle after ``ahb_hresetn`` rises
     - taken, held until the bridge's flush has ended (5 to 7 ``ahb_hclk`` cycles), then performed as
       usual

Both resets
-----------

An access meets each reset as above, and the ERROR outcome wins when both apply. After both resets,
the first access that the bridge takes is answered ERROR until the core domain is ready, and OKAY
after.

Register bus
------------

The top's register master drives one register bus request at a time.

- ``rb_req`` is a one-cycle pulse to one block, with ``rb_write``, ``rb_addr`` (the register's word
  offset, ``ahb_haddr[7:2]``) and ``rb_wdata`` valid in the same cycle.
- The block answers with a one-cycle ``rb_ack`` pulse, with ``rb_error`` and ``rb_rdata`` in the same
  cycle, 2 cycles after ``rb_req``. An agent partition's ring data read answers after 3 cycles and the
  checker's after 4. ``rb_rdata`` is 0 for writes and for errors, and has no meaning without ``rb_ack``.
- The register master registers every block's ``rb_ack``, ``rb_error`` and ``rb_rdata`` before its
  block select, so it takes a response one cycle after the block sends it.
- In COMPARE the register master also reads CAS_ERRORS, SC_ERRORS and STATUS_ERRORS of every agent and
  DROPPED of every partition, with one request to all four agent partitions at a time. These reads take
  turns with AHB-Lite accesses and are not visible at the AHB-Lite port.

Register map
============

Top registers
-------------

Block 0, byte addresses 0x000 to 0x0FF.

.. list-table::
   :header-rows: 1
   :widths: 9 22 10 14 45

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x41455801
     - identification
   * - 0x04
     - CONTROL
     - WO
     - reads 0
     - [0] START, [1] ABORT, [2] IRQ_CLEAR. Writing 1 acts, 0 does nothing
   * - 0x08
     - STATUS
     - RO
     - 0
     - [2:0] phase, [3] run active, [6:4] cause (0 none, 1 pass, 2 compare fail, 3 abort, 4 drain
       time-out, also for DRAIN_LIMIT cycles in INIT or RUN with no ORT entry taken or freed, 5 readback
       time-out, 6 agent error), [7] START blocked, [8] interrupt pending,
       [12:9] ``link_up`` of links 3 to 0
   * - 0x0C
     - IRQ_ENABLE
     - RW
     - 0
     - [0] ``irq`` follows the pending interrupt
   * - 0x10
     - BASE_LO
     - RW, config
     - 0
     - [31:3] byte address bits [31:3] of word 0, [2:0] read 0
   * - 0x14
     - BASE_HI
     - RW, config
     - 0
     - [15:0] byte address bits [47:32]
   * - 0x18
     - DRAIN_LIMIT
     - RW, config
     - 0x00010000
     - cycles allowed in DRAIN, and in INIT and RUN with no ORT entry taken or freed. Must exceed
       36, or 40 if every OP_COUNT is 0: between the answer to INIT's last store and RUN's first
       grant ``ort_busy`` can stand unchanged for 36 cycles, and a shorter limit ends INIT or RUN
       with cause 4 on a working stop (specification, section Run controller)
   * - 0x1C
     - READBACK_LIMIT
     - RW, config
     - 0x00010000
     - cycles allowed in READBACK
   * - 0x20
     - TRACE_CONTROL
     - RW, config
     - 0
     - [1:0] mode, [3:2] bank, [7:4] global agent
   * - 0x24
     - TRACE_LOST
     - RO, write clears
     - 0
     - trace events lost to collisions at the top, stops at 0xFFFFFFFF
   * - 0x28
     - RUN_CYCLES
     - RO
     - 0
     - cycles in RUN, stops at 0xFFFFFFFF, cleared by START
   * - 0x2C
     - DRAIN_CYCLES
     - RO
     - 0
     - cycles in DRAIN, as RUN_CYCLES
   * - 0x30
     - READBACK_CYCLES
     - RO
     - 0
     - cycles in READBACK, as RUN_CYCLES
   * - 0x34
     - STUCK
     - RO
     - 0
     - [0] valid, [4:1] global agent, [7:5] tag of the first busy ORT entry when a time limit passed
       (in any of INIT, RUN, DRAIN or READBACK), from the busy bits three cycles before the time-out.
       0 if no entry was busy then. Cleared by START

The limits are taken at CLEAR. A time-out ends DRAIN or READBACK two cycles after DRAIN_CYCLES or
READBACK_CYCLES has reached its limit, so after a time-out the counter reads the limit + 2 (0xFFFFFFFF
where it stops). A limit of 0 ends its phase after 2 cycles. A drain after an abort in READBACK or
COMPARE continues the first drain's count in DRAIN_CYCLES and toward DRAIN_LIMIT. The one exception
to the limit + 2 follows from this. If the first drain ended in one of the two cycles after
DRAIN_CYCLES reached the limit, the second drain times out after 2 cycles, and DRAIN_CYCLES then reads
the limit + 3 or + 4.

In INIT and RUN, DRAIN_LIMIT bounds the cycles in which no ORT entry is taken or freed. Let cycle t
be the last cycle in which any agent partition's ``ort_busy`` outputs changed. If they don't change in
cycles t + 1 to t + DRAIN_LIMIT, the run enters DONE in cycle t + DRAIN_LIMIT + 4 with cause 4,
unless the phase moved on before. With no change since INIT began, cycle t is the second cycle
before INIT's first. START is then blocked, the interrupt is pending, DRAIN_CYCLES reads 0, and
RUN_CYCLES reads 0 after a time-out in INIT. A limit of 0 ends INIT 2 cycles after it begins. A
response that stands at the partition's response inputs in cycle 0 frees its entry at the end of
cycle 1, or later if it waits in the response buffer, so ``ort_busy`` changes in cycle 3 at the
earliest. A response that names no busy entry frees none and leaves the count running.

A write to TRACE_LOST clears it without missing a loss, because losses not yet counted at the clear
are counted after it.

Checker registers
-----------------

Block 1, byte addresses 0x100 to 0x1FF. Counters are cleared at CLEAR unless noted.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - RESULT
     - RO
     - [0] compare done, [1] pass (0 until compare done)
   * - 0x04
     - MISMATCHES
     - RO
     - words that failed the compare
   * - 0x08
     - FIRST_FAIL
     - RO
     - [8:0] word, [9] valid, [10] sum mismatch, [11] signature mismatch
   * - 0x0C
     - RETIRED
     - RO
     - completions retired by the banks in RUN and DRAIN
   * - 0x10
     - RING_LOST
     - RO
     - lock-ring entries lost to a full queue
   * - 0x14
     - RING_INDEX
     - RW, config
     - [7:0] entry, [8] ring. Reset 0, not cleared at CLEAR
   * - 0x18
     - RING_DATA
     - RO, idle only
     - entry RING_INDEX[7:0] of ring RING_INDEX[8]: [31:23] word, [22:19] agent, [18:0] sequence
   * - 0x1C
     - RING_HEAD
     - RO
     - [7:0] ring 0's next entry, [15:8] ring 1's
   * - 0x20
     - TRACE_LOST
     - RO, write clears
     - mismatch events lost in the checker, not cleared at CLEAR. A loss in the cycle of a clearing
       write is not counted
   * - 0x40 + 4a
     - FAILED[a]
     - RO
     - CAS and SC completions of global agent a with success 0, those answered ERROR included, a = 0
       to 15

Agent partition registers
-------------------------

Blocks 2 to 5, byte addresses 0x200 + 0x100p for partition p. Local agent a (0 to 3, global agent
4p + a) has its registers at 0x30 x a plus the offsets below, within the block. Counters are cleared
at CLEAR.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 14 42

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - OP_COUNT
     - RW, config
     - 1024
     - operations to issue in RUN, an LL and its SC counting as two
   * - 0x04
     - MIX
     - RW, config
     - 0x888688
     - eight 3-bit slots in [23:0], slot i in [3i+2:3i]. Codes 0 fetch-add, 1 swap, 2 CAS, 3 LL/SC
       pair, 4 load, 5 to 7 fetch-add
   * - 0x08
     - WORDS
     - RW, config
     - 0x01FF0000
     - [8:0] base word, [24:16] mask. Word = (base + (offset AND mask)) mod 512
   * - 0x0C
     - SEED
     - RW, config
     - 0
     - LFSR seed, loaded at CLEAR. 0 loads {28'h9E3779B, global agent number}
   * - 0x10
     - ISSUED
     - RO
     - 0
     - requests issued in RUN
   * - 0x14
     - COMPLETED
     - RO
     - 0
     - responses to RUN requests taken, dropped ones excluded
   * - 0x18
     - CAS_ERRORS
     - RO
     - 0
     - [15:0] CAS whose status disagrees with old == compare, stops at 0xFFFF
   * - 0x1C
     - SC_ERRORS
     - RO
     - 0
     - [15:0] successful SC whose old value differs from the reservation's, stops at 0xFFFF
   * - 0x20
     - ORT_BUSY
     - RO
     - 0
     - [4:0] busy ORT entries
   * - 0x24
     - CAS_SUCCESS
     - RO
     - 0
     - successful CAS
   * - 0x28
     - SC_SUCCESS
     - RO
     - 0
     - successful SC
   * - 0x2C
     - STATUS_ERRORS
     - RO
     - 0
     - [15:0] responses with status ERROR, or FAIL for an operation other than CAS and SC, stops at
       0xFFFF

.. list-table:: Partition-wide registers
   :header-rows: 1
   :widths: 12 18 14 56

   * - Offset
     - Name
     - Access
     - Fields
   * - 0xC0
     - DROPPED
     - RO
     - [15:0] responses naming no busy ORT entry of the partition, stops at 0xFFFF, cleared at CLEAR
   * - 0xC4
     - RING_INDEX
     - RW, config
     - [7:0] completion ring entry. Reset 0
   * - 0xC8
     - RING_DATA_LO
     - RO, idle only
     - bits [31:0] of entry RING_INDEX
   * - 0xCC
     - RING_DATA_HI
     - RO, idle only
     - bits [63:32] of entry RING_INDEX
   * - 0xD0
     - RING_HEAD
     - RO
     - [7:0] next entry to be written, cleared at CLEAR

.. list-table:: Completion ring entry (64 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:56]
     - stamp
   * - [55:47]
     - word
   * - [46:43]
     - global agent
   * - [42:40]
     - opcode
   * - [39]
     - success
   * - [38:36]
     - tag
   * - [35:0]
     - delta[35:0]

Rings
-----

- The completion ring of a partition takes one entry for every completion leaving stage 1, INIT
  stores, RUN operations and READBACK loads alike. A lock ring takes one entry for every successful CAS
  or SC retired by its banks.
- RING_HEAD is the entry written next. CLEAR sets it to 0, and it wraps after 255. The newest entry is
  RING_HEAD - 1. Software tells whether a ring wrapped from RETIRED and COMPLETED.
- A ring data read returns the entry at RING_INDEX at the time of the read. The index doesn't move. An
  entry that no run has written since power-up holds an unknown value.
- Ring data reads are answered only while no run is active. The ring memories are single-port, so a
  read takes the memory for one cycle. In an agent partition it holds the completion pipeline for that
  cycle, and in the checker it holds the lock ring's queue.

Trace
=====

.. list-table:: ``trace_data``
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Value
   * - [71:70]
     - kind
     - 0 retirement, 1 issue, 2 error (TRACE_CONTROL mode minus 1)
   * - [69]
     - gap
     - events were lost at the top since the last event sent, in an earlier cycle
   * - [68:66]
     - source
     - 0 to 3 agent partition, 4 checker
   * - [65:64]
     - zero
     - 0
   * - [63:0]
     - event
     - as below

.. list-table:: Events
   :header-rows: 1
   :widths: 16 84

   * - Kind
     - Fields, from bit 63 down
   * - retirement
     - stamp 8, word 9, agent 4, opcode 3, success 1, readback 1, delta[37:0]
   * - issue
     - stamp 8, agent 4, opcode 3, tag 3, word 9, operand[36:0]
   * - agent error
     - code 4, agent 4, tag 3, word 9 (0 for code 1), response old value[43:0]
   * - checker error
     - code 4, agent 4 (of the READBACK completion), 0 3, word 9, stored sum[43:0]

.. list-table:: Error codes
   :header-rows: 1
   :widths: 20 80

   * - Source
     - Code
   * - agent partition
     - 1 response naming no busy ORT entry, 2 CAS status disagreement, 3 successful SC with a wrong old
       value, 4 ERROR status or an illegal FAIL. One response gives one event. Codes 2 to 4 exclude one
       another, and code 1 takes precedence over them
   * - checker
     - bit 0 sum mismatch, bit 1 signature mismatch, bit 3 an earlier mismatch event was lost in the
       checker

The stamp is the low 8 bits of the partition's cycle counter. The counter reads 0 in the cycle after
edge D+4, the last edge at which the agent partition takes its reset values (D is the first edge at
which the top's synchronizer samples ``core_rst_n`` high; see the specification, section Core reset),
and rises by one at every edge after, so that it reads E - D - 4 modulo 256 in the cycle after edge E. A
retirement carries the counter of cycle 0, in which the response stands at the partition's input pins,
and the response input register takes it with the response at the end of cycle 0. An issue carries the
counter of the cycle in which the request leaves the partition. The trace has no fixed latency from the
event to ``trace_valid``.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome, or the freedom of order
   * - Two agents on one word
     - The stop orders them, any order is legal, and the block accepts any. Their completions reach the
       word's bank in any order. Sum and signature are additions mod 2^64, so the bank's result doesn't
       depend on that order. The lock ring records the order of retirement, not of the stop.
   * - One agent's own requests to one word
     - Any order in the stop is legal except around an LL/SC pair, where the agent has no other request
       to the word outstanding from the LL's issue to the SC's response.
   * - Back-to-back updates to one bank row
     - A bank accepts one completion per cycle, to the same row or not. An update reads the result of
       the update one cycle before it through the bypass, and of any earlier one from the macro. No
       completion is lost or merged.
   * - Completions of several streams for one bank in one cycle
     - All are queued. The bank's arbiter takes one per cycle, round-robin from the stream after the
       last one granted.
   * - Register access and a run
     - See `Overlap with a run`_.
   * - Register access and either reset
     - See `Overlap with a core reset`_ and `Overlap with an AHB reset`_.
   * - Ring read and a run
     - ERROR while a run is active. While none is, the entry at RING_INDEX.
   * - START and ABORT in one write
     - In IDLE or DONE the run starts and the ABORT is ignored. During a run START is ignored and the
       ABORT acts.
   * - Two trace events in one cycle at the top
     - The checker's is sent first, then partition 0's to 3's. The others are counted in the top's
       TRACE_LOST and the next event sent carries the gap bit. Only mode 3 can offer more than one.
   * - Two mismatches in one cycle in the checker
     - The lowest bank's is offered to the trace. The others are counted in the checker's TRACE_LOST,
       and its next mismatch event, in this run or a later one, has code bit 3 set. A TRACE_CONTROL
       mode other than 3 drops the flag. FIRST_FAIL takes the lowest bank's too.
   * - Two lock-ring entries in one cycle
     - They enter the ring's two-entry queue, the lower bank's first, and are written in that order on
       the following cycles. An entry that finds the queue full, after the place freed by the cycle's
       write, is lost and counted in RING_LOST. With two entries waiting, the lower bank's new entry
       is kept and the higher bank's is lost.
   * - A request from before a core reset and the next run
     - The stop performs every such request before it grants the first request credit after
       ``mesh<n>_link_up`` rises, so it precedes the next INIT.
