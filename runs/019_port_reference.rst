Port reference after routing
============================

Release 1.1's run left the base top 0.9 ps short of hold at FF on one mesh input, and the ECO script
repaired the mesh outputs at 473 ps, which the ECO's frozen check does not allow. We rebuilt the same
layout from commit bf291e8 in a development build (run 019A), which gave the release's figures to the
picosecond, and read its port paths.

Cause (run 019A)
----------------

The port budgets count from the top's own register nearest the mean clock arrival. The constraints
find that register each time they are read. The flow reads them again after the tree, on estimated
wires, and picked ``u_link0.rsp_data_port_q[49]``. Global and detailed routing kept that register for
every later repair, but on routed wires link 0's port registers come late: at FF their clock arrives at
251.6 ps on average and up to 269.1 ps, against a mean of 245.9 ps over the top's 2,664 registers, while
link 2's sit at 238 ps. Sign-off, reading the routed layout, counts from ``u_link0.req_data_port_q[0]``
at the mean instead.

Both failures follow from the stale reference.

- Mesh 0's response inputs were repaired for hold against a register as late as their own, so six hold
  buffers (about 70 ps at FF) were too few against the mean.
- The mesh outputs of links 2 and 3 were repaired for hold against a register 20 ps later than the
  mean, with the 10 ps margin, so they carry up to eight hold buffers (265 ps at SS). With the ECO's
  473 ps budget the outputs then miss setup at SS.

.. code-block:: text

   fail hold/func/FF: -0.000855 ns (at least 0), mesh0_rsp_data[54] to u_link0.rsp_data_port_q[54]$_DFF_P_/D
   ECO base   slow setup    -24.1 ps  tns   -630.7 ps  hold     21.6 ps  tns      0.0 ps
   ECO base   fast setup    207.0 ps  tns      0.0 ps  hold     -0.7 ps  tns     -0.7 ps
   [INFO FLW-0145] Timing repair changed 1516 cells.

The base flow timed the mesh ports at the base's 382 ps, so nothing in it bounded the hold buffers on
the outputs by the ECO's budget. Release 1.0 met 473 ps because its top registers spread over 27.7 ps,
not 42.9 ps, and the stale reference lay closer to the routed mean.

Fix (run 019B)
--------------

- The routed repair reads the top's constraints again on extracted wires before it starts, so that it
  repairs against the register that is nearest the mean once routed (``ROUTE_PORT_REFERENCE`` in the
  top's flow settings; the partitions keep their repair as it was). On this layout it picked
  ``u_link0.base_q[30]`` and raised the worst hold slack from 6.3 to 10.0 ps in its first round.
- The flow times the base's mesh ports at the ECO's 473 ps. The base's sign-off and its written views
  keep 382 ps. Setup then bounds the hold buffers on the mesh outputs from the tree stage on, and the
  ECO's routed change has nothing to repair.

Partitions are unchanged (their final DEF files are identical). The tree stage's skew differs, because
it times the mesh ports at 473 ps now.

.. list-table:: Base top before and after (sign-off checks slack and clocks, flat timing, ECO script)
   :header-rows: 1

   * - Figure
     - 019A (bf291e8)
     - 019B (with the fix)
   * - Sign-off setup slack at SS
     - +42.9 ps
     - +53.9 ps
   * - Sign-off hold slack
     - -0.9 ps (FF, ``mesh0_rsp_data[54]``)
     - +9.7 ps
   * - Hold buffers in the top
     - 8,257
     - 5,356
   * - Cells in the top's final DEF
     - 82,495
     - 82,061
   * - Flat timing, mesh outputs at 473 ps
     - -24.0 ps
     - +65.5 ps
   * - Flat timing, mesh inputs at 473 ps
     - not reported
     - +88.8 ps
   * - Spread of the top's own registers at SS
     - 42.9 ps
     - 31.0 ps
   * - Spread over the hierarchy at SS
     - 50.8 ps
     - 41.8 ps
   * - Derated skew with common path credit, SS / FF
     - 98.5 / 73.1 ps
     - 88.9 / 62.5 ps
   * - ECO script's repair
     - 1,516 cells changed
     - none (``FLW-0146``)

The 019A flat timing figures are the release 1.1 run's, on the same layout, whose summary printed the
failing outputs and not the inputs' slack.

On 019B the ECO revision's sign-off checks slack, clocks and frozen pass (setup +53.9 ps at SS, hold
+9.7 ps; 9 of 9 frozen items, the tenth being the open row that this fix clears), flat timing of both
revisions passes, and the ECO's routed top is proven equal to the frozen RTL (exit status 0). The
whole sign-off of this layout is the release run (run record Release 1.1 signed off).

Not done
--------

- The flow picks its reference register with the helper's own estimate of the mean, and sign-off with
  another. In a session with FF alone on 019A, the flow's helper picked
  ``u_trace_filter.trace_data_q[49]`` and sign-off ``u_link0.req_data_port_q[0]``. Their mid arrivals
  are 1.2 ps apart and their early arrivals 9 ps, which the flow's hold margin of 10 ps covers, but no
  check holds the flow's pick to sign-off's.
- The top's own registers are still ungated.
