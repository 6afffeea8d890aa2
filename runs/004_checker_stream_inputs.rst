Checker stream inputs after routing
===================================

The checker's worst setup paths after routing run from the completion stream inputs
(``cmp0`` to ``cmp3``) straight into the ingress flops, through the input buffer and the
hold buffers that the inputs' zero hold budget needs. These paths decided three changes.

.. code-block:: text

   Startpoint: cmp2_data[157] (input port clocked by core_clk)
   Endpoint: g_ingress[2].u_ingress.data[157]$_DFF_P_
     256.7  256.7   clock network delay (propagated)
     680.0  936.7 v input external delay
      21.2  959.9 v input964/Y (BUFx3_ASAP7_75t_L)
      27.7  987.5 v hold8427/Y (BUFx2_ASAP7_75t_R)
      28.3 1015.8 v hold8428/Y (BUFx2_ASAP7_75t_R)
      53.0 1068.8 v hold8429/Y (HB2xp67_ASAP7_75t_R)
     207.6 1116.6   clock network delay (propagated)
      -3.6   slack (VIOLATED)

Cause
-----

An input's budget counts from the clock arrival at a register near the mean, and the 5%
derates act on the whole latency of both clock paths with no common path credited, about
24 ps at the slow corner. The ingress flops were clocked up to 25 ps before the mean,
which takes that much from setup, while the flops of the far stream from A0 were clocked
30 ps after the reference at the fast corner, which takes it from hold. The window between
the 680 ps budget and the hold padding was then a few ps wide.

Fixes
-----

- Timing repair on the extracted routes after detailed routing, a step of the tools' own:
  -6.2 to -3.6 ps by the flow's own report.
- Stream pins in one order and pitch on the agent's east edge and the checker's side
  edges, for the top's routing (see Top global route with the partitions as blocks). On the checker alone this moved the ingress
  flops, and the worst slack fell to -7.3 ps, -0.3 ps at sign-off.
- The partitions' trees held to 15 ps in place of 25. The ingress flops then sit within
  the tree's 15 ps of the mean.

.. list-table:: Checker after routing, func mode
   :header-rows: 1

   * - Run
     - Flow WNS SS (ps)
     - Flow TNS SS (ps)
     - Flow hold FF (ps)
     - Sign-off setup (ps)
     - Sign-off hold (ps)
   * - Tree 25 ps, no routed repair
     - -6.2
     - -61.1
     - 5.7
     - not run
     - not run
   * - Tree 25 ps, routed repair
     - -3.6
     - -103.6
     - 10.8
     - +2.5
     - +9.7
   * - Ordered stream pins, tree 25 ps
     - -7.3
     - -321.0
     - 8.5
     - -0.3
     - +3.1
   * - Ordered stream pins, tree 15 ps
     - +5.2
     - 0
     - 7.0
     - +2.1
     - +9.6

Sign-off here means ``signoff run --only slack,electrical,clocks`` (``--only slack`` for
the third row) on the final DEF; electrical and clocks passed wherever they ran. Its setup
came out 3 ps worse to 7 ps better than the flow's own report and its hold 1 to 5 ps
worse, which is why the flow keeps a 10 ps hold margin. The checker's worst setup path is
still a stream input, with 2 ps to spare at sign-off.
