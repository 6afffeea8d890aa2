Top clock tree held to 15 ps
============================

The specification's skew budget counts the 5% derates, so flat timing now also reads skew as a
timing tool does: for every pair of register or memory clock pins, the late arrival at the launch
less the early arrival at the capture, less the difference of late and early arrival at the last
clock pin that both share. On the release layouts of fb74f24 that figure was 105.5 ps at SS, over
the 100 ps limit, and 63.6 ps at FF. The plain spread of arrivals was 58.0 ps at SS.

.. code-block:: text

   slow    105.50    8.49  clkbuf_1_1_0_core_clk/Y  u_checker/u_router.g_stream[1].g_bank[2].u_queue.g_slot[2].slot[166]$_DFF_P_/CLK    u_trace_filter.trace_data_q[65]$_DFF_P_/CLK
   FAIL func_slow: derated core clock skew 105.50 ps is over 100 ps

The common path credit was checked against the timer on two real crossing paths. For
``u_agent2/u_arbiter.req_data_q[10]`` to ``u_link2.req_data_port_q[57]`` the walk credits 21.46 ps at
``clkbuf_4_3_0_core_clk/Y``, and ``report_checks`` gives 21.461 ps of clock reconvergence pessimism.
For ``u_agent1/ort_busy_q[9]`` to ``u_run_controller.ort_busy_q[29]`` both give 13.109 ps.

Cause
-----

Two things spread the arrivals. The checker's registers were the latest, at a mean of 389.1 ps
against 364.3 to 377.0 ps for the agents, because two fixed clock buffers at the checker's pin
delayed it by about 36 ps when the layout at that time needed about 24. The top's own registers
spread over 41.7 ps, from 341.5 ps at the trace output registers to 383.2 ps, because the tree
builder was given 35 ps of skew and spent it on timing. The worst pair was the latest checker queue
register against the earliest trace output register, whose paths part at the second level of the
spine, so only 8.5 ps was credited.

Fix
---

- Each partition's view session now writes its mean clock insertion, measured on its routed layout
  (agent 162.7 ps, checker 211.9 ps at SS). After the tree is built, the top estimates each
  partition's registers at the arrival at its clock pin plus that insertion, and adds clock buffers
  at the checker's pin only while the checker is short of the agents' mean by more than half a
  buffer. The constant delay is gone.
- The top's tree builder is held to 15 ps of skew.

Two trials started from the release partitions and the release top's placement, and were routed and
timed flat.

.. list-table:: Flat timing of the core clock at SS (ps)
   :header-rows: 1

   * - Layout
     - Derated skew with credit
     - Spread
     - Top's own spread
     - Checker mean
     - Agent means
     - Checker delay buffers
   * - Release, fb74f24 (35 ps, fixed delay)
     - 105.5
     - 58.0
     - 41.7
     - 389.1
     - 364.3 to 377.0
     - 2
   * - Trial A (35 ps, derived delay)
     - 91.6
     - 44.0
     - 44.0
     - 356.9
     - 363.1 to 375.6
     - 0
   * - Trial B (15 ps, derived delay)
     - 81.7
     - 32.7
     - 27.7
     - 376.4
     - 373.8 to 386.3
     - 0

At FF, trial B reads 56.2 ps with credit and a spread of 25.3 ps. In both trials the estimate after
the tree put the checker level with the agents, so no buffer was added. In trial A the routed checker
then came out 6 to 19 ps before the agents, while in trial B it came out among them. The estimate
after the tree uses placement parasitics, so the routed arrivals can still move by some picoseconds
from it.

Trial B was kept. The sign-off command's timing and electrical groups on its top passed, with more
setup slack than the release layout had:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 72 s
   PASS  clocks       16 of 16 items passed, 142 s
   figures: period_ns=0.909 setup_slack_ns=0.068032 hold_slack_ns=0.009891
   clock_latency_ns=0.3788 clock_skew_ns=0.024617 port_skew_ns=0.012363

The layout had 0 router violations after detailed routing and 1 track of global route overflow.
Its flat timing keeps 13.9 ps of setup slack on the mesh inputs at the ECO's 473 ps budget, against
39.5 ps on the release layout, since the port flops' arrivals moved with the tree. Only timing and
electrical ran on trial B. The whole sign-off of this tree is the next release run.
