Layouts at RTL freeze
=====================

The sign-off runs of the first full pass left the top's supply, its DRC and the checker's
utilization open, and the specification's ECO readiness section two items. This record gives
the changes that settled them and the layouts that came out, at commit 4cadb10 of the
sources, from the flow's own final report (func mode, extracted wires).

Top power grid
--------------

The top's M5 straps over its bands, columns and channels and its M7 straps both run north to
south, so the grid joined them only where a strap of each layer happened to lie on the same
x. That was true at two places, x = 251.29 and 479.29 um, where the grid made one via array
of 1,767 cuts along the whole die height. Its M6 patch was the two M6 width markers and its
cuts, 66 nm apart, the 5,203 V6 spacing markers of the first sign-off run. Everywhere else the
band cells drew their current along their M1 and M2 rails:

.. code-block:: text

   Worstcase voltage: -7.62e-01 V
   Percentage drop  : 208.87 %

Two pairs of 0.16 um M6 straps in each band now join M5 to M7, with vias between M6 and M7 at
the cut pitch that the V6 rule needs. ``signoff run --only grid,ir`` on the next top layout:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 43 s
   Worstcase voltage: 6.97e-01 V
   Percentage drop  : 0.41 %      (VDD)
   Percentage drop  : 0.42 %      (VSS)

The top's whole sign-off run on the layouts below (run 012A in the table) then counted each
partition's own power at its pins, 59.2 mW for the checker, and the drop failed there:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 572 s
           fail drop/VDD: 3.5059 % (at most 1.5), 24.5 mV at u_checker (370.44, 57.621)
           fail drop/VSS: 2.5916 % (at most 1.5), 18.1 mV at u_checker (370.44, 57.237)

The analysis takes a partition's current at the middle of each of its M6 supply pins. The
currents file shows about 4.4 mA in each of the checker's 19 VDD pins, and the drop lay in the
short M6, M7 and M8 runs from there to M9: 0.64 um of the pin to the nearest M7 strap, a via
array of a few cuts at the cut pitch then used between M6 and M7, about 1.2 um of M7 to M8 and
3.4 um of M8 to M9. Trial layouts of the top, each checked with ``signoff run --only
power,ir``, gave:

.. list-table:: Top grid trials, drop at the checker's pins (VDD, VSS)
   :header-rows: 1

   * - Grid above M6
     - Drop
     - Router violations
   * - M7 10.8 um, M8 and M9 1.6 um at 21.6 um, few cuts between M6 and M7 (run 009C)
     - 3.51%, 2.59%
     - 0
   * - full arrays between M6 and M7 at 0.078 um, M8 and M9 at 10.8 um
     - 1.82%, 0.94%
     - 0
   * - as above with M8 2.0 um wide at 5.4 um
     - 1.21%, 0.62%
     - 42 M8 spacing faults (2.0 um wires need 1.0 um)
   * - as above with M7 at 5.4 um too
     - 1.04%, 0.58%
     - 42, the same
   * - full arrays, M8 1.6 um at 5.4 um, M9 at 10.8 um
     - 1.29%, 0.70%
     - 0
   * - full arrays, M8 and M9 1.6 um at 5.4 um
     - 1.07%, 0.58%
     - 0

The last grid keeps M7, the top's signal layer over the partitions, as it was and leaves the
drop under the 1.5% share with margin, so the flow takes it (commit 333e3a7).

Checker core
------------

The checker core grew from 222.48 to 233.28 um. A first step to 230.58 um (run 009X in the
table) put the pins of the east memory column under the core's M5 straps and left 1,240 router
faults at the pins of the two memory columns whose place depends on the width, all of them at
x = 49 and 223 um on M4:

.. code-block:: text

   [WARNING DRT-9910] 1240 violations are left after 4 rounds; this layout does not close.
   [ERROR RCX-0577] 140 faults of the layout; no parasitics are kept.

The first full pass had its memory pins at the same offset from the 5.4 um strap pitch in all
four columns. A width that grows by whole pitches keeps that offset for the east column, and
the inner columns now stand a whole number of pitches in from the core's edges. The 233.28 um
core routed without fault at 51.6%.

Trace output registers and mesh inputs
--------------------------------------

A placement region in the east column's lower half holds the 75 trace output registers
(``FLW-0132 Trace output region holds 75 registers``). They now stand between x = 732.2 and
734.8 um and y = 1.6 and 59.1 um, beside the east-edge trace pins. The region was one of the
placement regions that had made the top's global route worse in run 005P. With the agents'
trace events on the south edges since run 005R, the top's global route ends with one track
of overflow and detailed routing with no fault.

The mesh credit and valid input port flops lost their reset, so no gate stands between pin
and flop and the flow buffers no mesh port.

Checker clock pin
-----------------

Flat timing of the hierarchy (run record Flat timing across the hierarchy) put the checker's
registers at a mean of 339 ps at SS, against 365 to 379 ps for the agents' and 351 ps for the
top's own. After the tree, two clock buffers now delay the checker's clock pin by 33.4 ps at
SS, ahead of timing repair (``FLW-0134``). Core-domain skew over the hierarchy fell from 59.4
to 45.9 ps at SS and from 48.1 to 31.5 ps at FF.

Final layouts
-------------

.. list-table:: Final layouts at commit 4cadb10, func mode
   :header-rows: 1

   * - Run
     - Level
     - Flow WNS SS (ps)
     - Flow hold FF (ps)
     - Global route overflow
     - Router violations
     - Utilization (%)
   * - 009A
     - aex_checker
     - +0.1
     - +10.4
     - 22
     - 0
     - 51.6
   * - 009B
     - aex_agent
     - +12.6
     - +11.9
     - 6
     - 0
     - 53.7
   * - 009C
     - aex_top
     - +31.6
     - +10.2
     - 1
     - 0
     - 84.8

The overflow figures are the global router's last round before detailed routing. The
agent partition was rebuilt from its floorplan only because the outline file changed, and
came out as in run 006A. The top's utilization counts the partitions as macros.

The checker's flow slack at SS, +0.1 ps, lies on its completion stream inputs, where 680 ps of
the cycle are the agents'. Sign-off reads +4.2 ps there (run record Sign-off at RTL freeze).

One top layout (run 009Y in the table) read +5.7 ps at SS on the trace valid path, from the
trace selector in the middle of the south band to the trace output region. It was started
seconds after another make call on the same folder, which had not been seen to end, so both
may have written the top's results. The same sources gave +31.6 ps before it with 4 threads and
after it with 8 (run 009C). Its figures are not used, and every layout since has been built by
one make call at a time.
