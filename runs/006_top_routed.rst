Top routed with the partitions as hardened blocks
=================================================

With the changes found in Top global route with the partitions as blocks, the top's global route completed, and the top went through
detailed routing with no violations, to its final DEF and GDS. The partitions enter as
blocks by the LEF, GDS and timing views written from their own routed layouts.

Two problems showed on the way, and a sign-off trial of the routed top showed two more.

Scan outputs in the flow's mode
-------------------------------

The flow times the top with ``scan_en`` free, and its repair after routing spent itself on
the path from each partition's ``scan_out`` pin through its ``scan_en`` gate to the west
edge, which can't meet one functional period and exists only in shift mode.

It ended with 25 ends still failing, the worst at -42.9 ps on ``scan_out[36]``.

In the flow's mode those paths now have the shift mode's time for them, 70% of its 10 ns,
and repair went to the real misses, the request address adders of link 1.

Port buffers and the reset pin
------------------------------

``signoff run --only slack,electrical,clocks`` on that layout failed two items.

.. code-block:: text

   fail port_buffers: 16 ports meet logic with no buffer or pad between: ahb_haddr[0],
        ahb_haddr[1], ahb_hready, ahb_hsel, ahb_hsize[0] and 11 more
   fail hold/shift/FF: -0.005101 ns (at least 0), core_rst_n to
        u_reset_distribution.u_reset_sync.stage1_q$_DFF_P_/D

The top leaves its ports unbuffered so that the mesh port flops meet their pins, so every
port that reaches logic, not registers, buffers or inverters alone, now gets one buffer
at its pin before repair, kept untouched so that repair does not take it out again. Among
the mesh ports these are the four request credits, and the response valid bits of links
0 and 3: their port flops have a synchronous reset, whose gate stands between pin and
flop. The core reset pin is timed for hold in shift mode only, through the test bypass,
while the flow's mode declared it asynchronous, so the flow never padded it. In the flow's
mode the pin now has the shift mode's earliest arrival.

.. list-table:: Top, func mode, flow's own report
   :header-rows: 1

   * - Run
     - Stage
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold FF (ps)
   * - Scan outputs at one period
     - final
     - -12.3
     - -42.7
     - 8.3
   * - Scan outputs at the shift time
     - final
     - +2.1
     - 0
     - 9.7
   * - Port buffers, reset pin hold
     - final
     - +4.2
     - 0
     - 3.7
   * - Port buffers kept untouched
     - final
     - +17.5
     - 0
     - 3.6
   * - Mesh credit and valid ports buffered too
     - final
     - +34.8
     - 0
     - 6.1

Sign-off (``--only slack,electrical,clocks``) of the last layout passed all three groups,
with setup +31.9 ps at SS and hold +10.0 ps at FF in func mode, clock skew 27.1 ps among
the top's own registers and port skew 14.0 ps. It times the partitions by their views, not
flat. The run before it passed slack and clocks and failed ``port_buffers`` on the six
mesh ports above.

We did not run flat timing across the levels, nor the skew over every core-domain register
of the hierarchy. An estimate from the partitions' own routed trees (their register
latencies from their own runs, added to the arrival at each partition's clock pin in the
top) puts the core-domain registers between 311 and 367 ps at SS, a spread of 56 ps, and
between 192 and 226 ps at FF, 35 ps. The top's own registers are clocked earliest, and A0's
latest, 40 ps apart in mean at SS.
