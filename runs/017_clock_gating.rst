Clock gating for the power goal
===============================

Release 1.0 read 126.2 mW on the workload run at TT against a goal of 113.0 mW. Its instance tables,
grouped by ``make power-groups``, put the recoverable power in three places: macro clock pins that
toggle on every cycle the bank or partition clock runs, about 2,550 ungated registers in each agent
partition, and the ungated register groups of the checker and the top. We gated each level's groups
(see the specification's Clock gating section) and ran each level through the flow and the sign-off
command's power, slack and clocks checks on the result.

Partitions (runs 017A)
----------------------

Both partitions closed with the gates on the first layout. The checker's worst setup path is still a
stream input (``cmp2_data[36]`` to its ingress register), now at +1.7 ps, which is positive, so the
partitions' port budgets were not derived again.

.. list-table:: Partitions before and after the gates (sign-off checks power, slack, clocks)
   :header-rows: 1

   * - Figure
     - aex_agent, release 1.0
     - aex_agent, 017A
     - aex_checker, release 1.0
     - aex_checker, 017A
   * - Power on the workload at TT
     - 14.78 mW
     - 8.93 mW
     - 59.16 mW
     - 52.45 mW
   * - Setup slack at SS
     - +8.0 ps
     - +20.7 ps
     - +4.2 ps
     - +1.7 ps
   * - Hold slack
     - +9.9 ps
     - +10.9 ps
     - +10.3 ps
     - +10.4 ps
   * - Clock gates
     - 4
     - 23
     - 74
     - 107
   * - Mean insertion at SS (route report)
     - 162.7 ps
     - 196.3 ps
     - 211.9 ps
     - 240.5 ps
   * - Utilization after routing (route report)
     - 53.3%
     - 53.8%
     - 51.6%
     - 51.9%

The agent partition's ring macro gate returned about 2.0 mW of the 5.9 mW, the response buffer,
builder and configuration gates most of the rest. The checker's bank macro gates returned 4.9 mW
(20.47 to 15.57 mW), since a bank reads and writes on about 30% of the workload's cycles against the
41% on which its clock ran before. A trial with smaller leaf buffers in the agent's tree (BUFx4f and
BUFx6f beside BUFx12f) saved only 0.07 mW (14.78 to 14.71 mW) on the release 1.0 RTL and added 40
buffers and 50 ps of insertion, so the tree's buffers were left as they are.

Top with its own gates (run 017B)
---------------------------------

The top's 20 gates on its link layers, register master, run controller and trace filter took its own
power from 7.9 to 5.05 mW, but sign-off missed setup at SS.

.. code-block:: text

   fail setup/func/SS -0.037116 ns (at least 0), u_register_master.rb_wdata_q[10]$_DFFE_PP_/QN to
        u_agent3/rb_wdata[10]; 10 of 6894 endpoints miss, by 0.1399 ns in all

The launch clock of ``rb_wdata_q`` arrived at 422 ps: the tree reached the configuration gate at
315 ps, at the depth of a register, and then built three more levels (108 ps) for its 150 registers.
Flat timing read 97.1 ps of derated skew, the gated trace event registers the latest, and the mean
arrival that the port budgets count from moved late, so the mesh inputs at 473 ps read -12.4 ps and
the ECO script's own timing check stopped at -3.8 ps.

Gates moved up the tree (runs 017C to 017E)
-------------------------------------------

A step after the tree compared the mean arrival of each gate's registers with that of the free
registers, and moved the gate's clock pin to the input net of its driving buffer while it stayed more
than half a level late. With up to three moves the groups came within -13 to +23 ps of the free mean,
with one move within -3 to +32 ps. All three layouts failed detailed routing in the same place, the
north band above the channel between agent partitions 0 and 1 where link 1's port registers stand.

.. list-table::
   :header-rows: 1

   * - Run
     - Moves
     - Violations left by the router
   * - 017C
     - up to 3
     - 2,597
   * - 017D
     - up to 1
     - 3,118
   * - 017E
     - up to 3, joined nets without their non-default rule
     - 2,369

In 017C, 1,250 markers were end-of-line keep-outs, 543 end-of-line spacing and 540 shorts, mostly
between signal nets and not on the moved clock nets, so the cause lies in what timing repair placed there after the moves,
which we did not find. The step was not committed.

Decision
--------

The top's own gates were taken out (commit c118252). Their 2.9 mW is not needed for the goal: the
partitions' gates alone bring the hierarchy to about 96 mW (4 x 8.93 + 52.45 + 7.9). The top without
its gates, on the gated partitions (run 017F), passed the ECO revision's sign-off slack check with
+55.5 ps of setup and +10.3 ps of hold. Its flat timing read 98.5 ps of derated skew, and two port
items failed there: the mesh outputs at 473 ps on the base at -24.0 ps, and one mesh input's hold at
FF at -0.8 ps. The release run (run record Release 1.1) gives the figures of the committed design.
