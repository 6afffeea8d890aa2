Scan shift and four-state reset simulation
==========================================

We ran two checks of our own that the sign-off command does not make: a scan shift
through every chain of the routed netlists, and a four-state run of the RTL in which no
control output may be unknown after reset. Both ran on 2026-12-23 at about 04:14 UTC,
with the scripts and benches of commit bc8b2fa, as ``make scan-shift`` and ``make
reset-sim`` from ``mk/scan_sim.mk`` on four cores. The netlists were those in each level's
final folder at that time (agent written 04:08, checker 04:02, top 04:10 UTC), while the
layouts were still being rebuilt.

Scan shift
----------

``scripts/scan_chains.py`` traces each chain of a netlist from its ``scan_in`` port to its
``scan_out`` port. It follows each net through buffers, hold buffers and inverters to the
next flop's SI pin, leaves each flop by QN, and passes the top's AND gate at each scan
output when the gate's other input comes from ``scan_en``. The scan flop has only QN, so
each flop inverts, and the trace counts the inversions of every chain. At the top a
chain that enters a partition continues with that partition's chain, traced in the
partition's own netlist. A chain fails when a net has no successor or more than one, when
it leaves by another port, passes a flop twice, holds no flop or more than 1,000, crosses
a level boundary, or differs in length from the stitching step's log. A level also fails
when a scan flop is on no chain, when a flop's SE is not driven from ``scan_en``, or when
a flop without a scan twin is left.

The bench of each level holds ``scan_en`` and ``test_mode`` at 1 and every other input at
a known value, and clocks both clocks together at 100 MHz. Every flop starts unknown. Each
chain gets its own pseudo-random bit stream, and the bench checks that its output stays
unknown until exactly the traced length in edges, then shows the stream with the traced
inversion for 256 or more edges. The netlists run with the kit's cell models without
delays, and the memories with the models in ``macros/``.

.. list-table:: Chains traced and shifted
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain (inversions even or odd)
     - Edges shifted
     - Simulated time
     - Wall time of the run
   * - aex_agent
     - 8
     - 812 (even) in all eight
     - 1,068
     - 10.7 us
     - 1 s
   * - aex_checker
     - 16
     - 897 (odd) in 15, 896 (even) in chain 15
     - 1,153
     - 11.5 us
     - 1 s
   * - aex_top
     - 54
     - own chains: 94 on ``ahb_hclk`` (even), 533 (odd) in chains 1 to 4, 532 (even);
       32 agent chains of 812 and 16 checker chains of 897 and 896
     - 1,153
     - 11.5 us
     - 1 s

Every chain matched the stitching log and came out after exactly its length, with no
mismatch and no unknown bit after the flush:

.. code-block:: text

   aex_top: 54 chains, 1153 edges shifted in 1 s
     chain source              flops parity first out compared  verdict
         0 own                    94      0        94     1060  PASS
         5 own                   532      0       532      622  PASS
         9 u_agent0 chain 3      812      0       812      342  PASS
        53 u_checker chain 15    896      0       896      258  PASS
   SCAN SHIFT PASS levels 3 chains 78

The top's run covers the whole chip through its 54 ports, which is 43,093 flops: 2,758
of the top, 6,496 in each agent partition and 14,351 in the checker. The longest chain
holds 897 flops. The whole target took 16 s, most of it in reading the netlists.

Reset simulation
----------------

Each level's bench runs its RTL in four states from an unknown start. Every input but the
resets is known from the start, with no transfer, no credit, no response, the phase IDLE
and scan off. At the top, ``core_rst_n`` is low across three ``core_clk`` edges and
``ahb_hresetn`` across four ``ahb_hclk`` edges, the specification's minimum lengths, and
the run goes on for 80 ``core_clk`` cycles after the release, past ``link_up``, the
response credits and the bridge's flush. A partition's synchronous reset is low across two
edges, the least that each destination sees. Each output is sampled at every falling edge
of its own clock from the edge at which the level's last flops take their reset values
(``core_clk`` edge 6 and ``ahb_hclk`` edge 3 at the top, edge 2 in the agent partition,
whose entry register delays its reset, and edge 1 in the checker). A control output fails
on any unknown sample.

.. list-table:: Outputs and how they are judged
   :header-rows: 1

   * - Level
     - Control outputs (no unknown sample allowed)
     - Data outputs (reported only)
   * - aex_top
     - ``mesh<n>_req_valid``, ``mesh<n>_rsp_credit``, ``mesh<n>_link_up``, ``trace_valid``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``irq``, ``scan_out``
     - ``mesh<n>_req_data``, ``trace_data``, ``ahb_hrdata``
   * - aex_agent
     - ``req_valid``, ``rsp_credit``, ``cmp_valid``, ``init_done``, ``run_done``,
       ``drained``, ``readback_done``, ``ort_busy``, ``rb_ack``, ``rb_error``,
       ``ev_valid``, ``scan_out``
     - ``req_data``, ``cmp_data``, ``rb_rdata``, ``ev_data``
   * - aex_checker
     - ``cmp<p>_credit``, ``clear_done``, ``idle``, ``compare_done``, ``compare_pass``,
       ``rb_ack``, ``rb_error``, ``ev_valid``, ``scan_out``
     - ``rb_rdata``, ``ev_data``

A data output is meaningful only with its valid, or in the last cycle of an OKAY read for
``ahb_hrdata``, as the port tables of the Ashbourne-AEX interface state. We count
``rb_error``, ``compare_pass`` and ``ort_busy`` as control outputs although each is read
with another signal, because the run controller and the register master decide on them.
The verdict reads the output ports from each level's RTL and fails when one of them is
missing from the bench's report.

All 41 control outputs were known in every sample (85 a ``core_clk`` output and 30 an
``ahb_hclk`` output at the top, 41 in the agent partition and 42 in the checker). Of the
data outputs, ``ahb_hrdata`` was unknown throughout, because it has no reset and no read
took place. ``mesh<n>_req_data`` was unknown in its first sample and the agent's
``cmp_data`` in its first two. The three runs took under a second together.

Failing trials
--------------

Each check was run once on a bad input, a copy under ``build/scan/trials`` given to the
targets through ``SCAN_NETLIST_<level>``, ``SCAN_REPORT_<level>`` or ``RESET_RTL``.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - Agent netlist with the SI pin of chain 3's 100th flop left open
     - Trace: chain 3 cut after flop 99, 713 flops on no chain. Shift: chain 3 never
       known, 970 unknown samples. FAIL
   * - The same agent netlist inside the top
     - Chains 9, 17, 25 and 33 not traced and not shifted. FAIL
   * - Agent netlist with the SE pin of ``u_response_buffer.link_up_q`` tied to 0
     - Trace: SE not driven from ``scan_en``. Shift: chain 2 known from edge 19, 130 of 257
       samples wrong. FAIL
   * - Agent netlist with chain 0's end joined to chain 1's first flop
     - Trace: chain 0 holds 1,624 flops, over 1,000, and chain 1 is cut after
       ``scan_in[1]``. The bench shifts neither. FAIL
   * - Agent stitching log with chain 5 listed at 811 flops
     - Trace: 812 flops, stitching report 811. The shift passes. FAIL
   * - Agent netlist missing
     - Copy, trace, chain table and simulation fail. FAIL
   * - Checker shift with a time limit of 0.2 s
     - Simulation stopped with exit status 124. FAIL
   * - Link layer RTL without the reset of its bring-up counter ``ready_count_q``
     - ``mesh<n>_link_up`` unknown in 83 of 85 samples from 7.28 ns and
       ``mesh<n>_rsp_credit`` in 80 of 85 from 10.01 ns, for all four links. FAIL
   * - Agent register block RTL without the reset of ``rb_ack_q``
     - ``rb_ack`` unknown in 2 of 41 samples, from 1.82 ns. FAIL

.. code-block:: text

   aex_top: 23 output ports
     mesh0_link_up      control      1      85      83  FAIL
     MISS mesh0_link_up unknown in 83 of 85 samples (first_unknown_ns 7.280)
   RESET SIM FAIL levels 1 control outputs 17 failed aex_top

What was not run
----------------

- The shift runs without delays, so it shows the connection of each chain and not its
  timing. Shift hold and setup stay with sign-off's timing in the shift mode.
- No capture cycle was run, and ``scan_en`` was never released during the shift.
- The reset runs start from an unknown state only. Random start states, resets in
  mid-traffic and resets of one domain alone are the top bench's runs, and were not
  repeated here.
- The reset runs are RTL only. No netlist was run through reset.
- The trace knows buffers, inverters and the top's AND gate on a chain's path. Any other
  cell there would show as a cut chain, a failure rather than a pass.
- The stitching log and the final netlist of a level are read as they stand, so a log of
  a newer layout than its netlist would fail the length comparison until both are
  rebuilt.

Final netlists at RTL freeze
----------------------------

Both targets ran again on the final netlists of runs 009A, 009B and 009C at commit 4cadb10,
where the checker core is wider and the top holds the M6 straps, the trace output region and
the checker's clock pin delay. The chains are as above, each a length the stitching step
logged:

.. code-block:: text

   53 u_checker chain 15    896      0       896      258  PASS
   SCAN SHIFT PASS levels 3 chains 78

   RESET SIM PASS levels 3 control outputs 41

The reset run reads the RTL, in which the top's mesh credit and valid input port flops have
no reset. No control output was unknown after reset, since ``link_up`` holds the agent side
of those inputs at 0 until the link is up.
