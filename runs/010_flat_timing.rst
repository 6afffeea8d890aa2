Flat timing across the hierarchy
================================

We timed the routed top and its five partitions as one design for the first time, with
``make -f Makefile -f mk/flat_timing.mk flat-timing`` at commit 67e5251, on 2026-12-23 at
about 04:18 UTC. Each session links the top's final netlist with the agent and checker
netlists, reads the top's SPEF and each partition's SPEF on its instance, and sources the
top's constraints in ``func`` or ``shift`` with the 5% derates. The memories' typical views
get the 10% derate that their partitions' constraints give them. Clocks are propagated,
and one corner is loaded in each session. Every session ran in the router's timer on cores
8 to 10 with three threads, in about 12 s, and the whole target took about 70 s.

The levels were being rebuilt while we ran. The run took the final folders as they were
then, and copied them before the first session.

.. list-table:: Layouts timed
   :header-rows: 1

   * - Level
     - Final netlist and SPEF written (UTC)
     - SHA-256 of netlist, SPEF (first 16 digits)
   * - aex_checker
     - 04:02:47
     - c9b7a840de4e636b, 3dcdc64096d8926a
   * - aex_agent
     - 04:08:01
     - c797a4f540506827, b0106491aaf2ab55
   * - aex_top
     - 04:10:38
     - adefabbb1efc6210, 4c8d732c8a0d4ac3

The top was routed against these partitions' views, written at 04:08 and 04:09; a route of
the top takes about three minutes on this machine. The figures below hold for this set only,
the first trial. The final layouts at RTL freeze are timed in the last section.

Parasitics
----------

Each SPEF file annotated its level, and no driver with a load was left without
parasitics. The drivers left over drive no load, mostly unused carry and sum outputs of
adder cells.

.. list-table:: Drivers annotated by each file
   :header-rows: 1

   * - Level
     - File
     - Drivers annotated
     - Left over, none with a load
   * - top
     - aex_top.spef
     - 23,695
     - 19
   * - u_agent0 to u_agent3
     - aex_agent.spef
     - 38,599, 35,398, 35,573, 35,745
     - 192 each
   * - u_checker
     - aex_checker.spef
     - 49,891
     - 33

Slack
-----

Every session met setup and hold with no violating endpoint. In ``func`` the worst path
across a partition boundary runs from agent 1's request register to the link's port flop.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Violators
     - Worst crossing, setup
     - Worst crossing, hold
   * - func, SS
     - 10.80
     - 15.25
     - 0
     - 14.33
     - 85.30
   * - func, FF
     - 265.68
     - 0.27
     - 0
     - 411.46
     - 26.24
   * - shift, SS
     - 5,092.87
     - 15.25
     - 0
     - 5,092.87
     - 85.30
   * - shift, FF
     - 6,034.23
     - 0.27
     - 0
     - 6,034.23
     - 26.24

.. code-block:: text

   func_slow worst setup crossing 14.33 ps from u_agent1/u_arbiter.req_data_q[16]$_SDFFE_PP0P_/QN
     to u_link1.req_data_port_q[55]$_DFF_P_/D

The hold figure at FF is a mesh output, ``mesh3_req_data[131]``, at 0.27 ps. Setup and hold
paths into and out of the memories rest on their typical-only views, so those slacks are
estimates.

Core clock skew
---------------

The run measured the core clock at 43,035 clock pins: every register of the hierarchy and
the 22 clock pins of the 14 memories, clock gates left out. A pin's arrival is the middle of
its early and late arrival, as the port budgets take it, and the skew is the spread of these.

.. list-table:: Core clock arrival (ps)
   :header-rows: 1

   * - Corner
     - Level
     - Earliest
     - Latest
     - Mean
     - Skew
     - Derated bound
   * - SS
     - whole hierarchy
     - 327.02
     - 386.37
     - 359.30
     - 59.35
     - 112.36
   * - SS
     - top's own
     - 337.00
     - 367.19
     - 350.66
     - 30.19
     - 80.43
   * - SS
     - each agent
     - 360.15 to 374.35
     - 372.16 to 386.37
     - 364.67 to 378.87
     - 12.01
     - 68.80 to 70.07
   * - SS
     - checker
     - 327.02
     - 349.11
     - 338.69
     - 22.09
     - 74.55
   * - FF
     - whole hierarchy
     - 198.92
     - 246.97
     - 223.65
     - 48.05
     - 80.18
   * - FF
     - top's own
     - 211.16
     - 231.60
     - 220.05
     - 20.44
     - 50.41
   * - FF
     - each agent
     - 222.27 to 234.02
     - 235.21 to 246.97
     - 227.51 to 239.27
     - 12.95
     - 46.40 to 47.65
   * - FF
     - checker
     - 198.92
     - 214.76
     - 206.82
     - 15.85
     - 46.69

At SS the earliest pin is ``u_checker/g_ingress[2].u_ingress.data[16]$_DFF_P_/CLK`` and the
latest ``u_agent0/u_builder.s2_new_a_q[46]$_DFF_P_/CLK``. The skew of 59.35 ps at SS and
48.05 ps at FF meets the 100 ps limit.

Inside a partition the skew is 12 to 22 ps, within the 30 ps that the specification gives
it. Agent partition 0 is clocked latest and the checker earliest, 40.2 ps apart in mean at
SS, so the mismatch between the agent and checker trees alone takes the 40 ps share for
spine, top clusters and mismatch. The estimate in the run record Top routed with the
partitions as hardened blocks was 56 ps at SS and 35 ps at FF.

The derated bound is the latest late arrival less the earliest early one, with no credit
for the common clock path. Early and late arrivals at one pin differ by about 14% of its
latency, more than the two 5% derates alone, so the bound is large. Its two pins at SS share
only the clock root buffer, where late and early differ by 4.66 ps, so their skew with
derates is about 107.7 ps. If the 100 ps limit is read with derates, as the specification's
budget of 30 ps for derates and error suggests, it is missed at SS.

Mesh ports at 473 ps
--------------------

The session at the ECO's budget passed, with the mesh links' input and output delays at
473 ps from the mean clock arrival at SS.

.. code-block:: text

   Mesh inputs at 473 ps: setup slack 25.26 ps over 392 ports, from mesh2_rsp_data[83] to
     u_link2.rsp_data_port_q[83]$_DFF_P_/D
   Mesh outputs at 473 ps: setup slack 155.57 ps over 780 ports, from
     u_link0.req_data_port_q[10]$_DFF_P_/QN to mesh0_req_data[10]
   The 473 ps budget took 91.00 ps from the mesh paths' setup slack.

At 382 ps the same paths had 116.26 and 246.57 ps. The summary checks that both directions
lost the same 91 ps, so the budget reached every mesh port.

In flat timing the mean clock arrival is taken over every register of the hierarchy, 359.31
ps at SS and 223.66 ps at FF. The top's own registers, which the top's sign-off takes, have a
mean of 350.66 and 220.05 ps here. The mesh inputs therefore have about 8.6 ps less at SS and
the outputs as much more than the top's sign-off would give them, and the output hold at FF
has about 3.6 ps less.

Failing trials
--------------

Each check was seen to fail on a bad input. The first three trials ran the target on a
scratch copy of the final folders, named by ``FLAT_BUILD``.

.. list-table:: Trials on bad inputs
   :header-rows: 1

   * - Input
     - Outcome
   * - checker SPEF missing
     - stops before any session, exit 2
   * - checker SPEF with a header and one unknown net
     - every session ends, the summary fails, exit 2
   * - agent SPEF cut at 20 MB
     - every session stops while reading it, the summary fails, exit 2
   * - ``FLAT_SKEW_LIMIT=1``
     - the summary fails on the skew at both corners, exit 2
   * - one report line changed to ``hold wns 0.27ps``
     - the summary alone, run on a copy of the reports, fails, exit 1

.. code-block:: text

   FLAT TIMING FAIL: .../aex_checker/final/aex_checker.spef is missing or empty

   FAIL func_slow: aex_checker.spef annotated no driver in u_checker
   FAIL func_slow: 49891 drivers with loads in u_checker have no parasitics
   FAIL func_fast: hold WNS -12.80 ps with 76 violating endpoints
   FAIL func_slow: core clock skew 123.97 ps is over 100 ps

   FAIL func_slow: the session exited with 1 (...)
   FAIL no functional session at the slow corner measured the skew
   FAIL the mesh budget was not compared, since a mesh session is missing or failed

   FAIL func_slow: core clock skew 59.35 ps is over 1 ps
   FAIL func_fast: core clock skew 48.05 ps is over 1 ps

   FAIL func_fast: line 17 does not parse: hold wns 0.27ps tns 0.00 violators 0
   FAIL func_fast: no hold slack

Not run
-------

- No session at the typical corner, and no crosstalk. Both corners read the same SPEF
  files, extracted by the flow with the kit's one set of rules.
- The skew with derates was not computed over every pair of pins with its common path
  credited. Only the bound and its one pair are given above.
- The sign-off command was not run on these layouts, and the figures were not compared with
  the levels' own sign-off runs.
- The derated skew bound is not judged. The check compares the spread of the arrivals with
  the 100 ps limit, as the sign-off command's own skew figure of each level is a spread of
  arrivals. The bound is given beside it.

Final layouts at RTL freeze
---------------------------

The first trial led to two changes.

- The top's port budgets count from the mean clock arrival at the top's own registers when
  sign-off times the top with its partitions as blocks. Flat timing now names the top's own
  register nearest that mean to the constraints, through ``CORE_REFERENCE_PIN``, instead of
  the mean over the whole hierarchy. On the first layouts of the checker clock delay, the
  mean over the hierarchy had shown 351 hold misses at FF on mesh outputs, down to -11.77 ps,
  where the top's own report read +10.2 ps.
- Two clock buffers at the checker's clock pin take up the 26 to 40 ps by which the checker's
  registers came ahead of the agents' (run record Layouts at RTL freeze).

``make flat-timing`` on the layouts of runs 009A, 009B and 009C, at commit 4cadb10, gave:

.. code-block:: text

   session         mode  corner  mesh  setup WNS  viol  hold WNS  viol  cross setup  cross hold  mesh in  mesh out
   func_slow       func    slow   sdc      10.80     0     27.04     0        33.94       84.84   144.86    224.50
   func_fast       func    fast   sdc     265.68     0      7.47     0       440.06       28.73   331.49    355.51
   shift_slow     shift    slow   sdc    5035.16     0     27.04     0      5035.16       84.84  6617.86   6697.50
   shift_fast     shift    fast   sdc    6003.12     0      7.47     0      6003.12       28.73  6804.48   6828.51
   mesh_eco_slow   func    slow   473      10.80     0     27.04     0        33.94       84.84    53.86    133.50

   corner      level   pins  earliest  latest    mean   skew  early min  late max  derated bound
   slow          all  43035    335.48  381.39  367.72  45.92     311.93    410.30          98.37
   slow          top   2664    335.48  360.96  346.47  25.48     311.93    387.11          75.17
   slow    u_checker  14379    358.08  380.17  369.76  22.09     331.66    410.30          78.65
   fast          all  43035    210.64  242.12  228.15  31.49     196.25    259.21          62.95

   FLAT TIMING PASS

The agents' spread is 12.0 ps at SS and 13.0 ps at FF, with means of 364.6 to 373.9 ps at SS.
Core-domain skew over the hierarchy is 45.9 ps at SS and 31.5 ps at FF, and the derated bound
at SS, 98.4 ps, is also under 100 ps. The mesh ports at the ECO's 473 ps keep 53.9 ps on the
inputs and 133.5 ps on the outputs at SS. The worst setup path, 10.8 ps, lies inside agent
partition 2, in its completion builder (``u_builder.s1_version_old_q[0]`` to
``u_builder.s2_old_b_q[62]``). The agent's own sign-off reads 14.5 ps.

With ``FLAT_SKEW_LIMIT=1``, on the layouts of run 009Y, the changed target failed as before:

.. code-block:: text

   FAIL func_slow: core clock skew 51.82 ps is over 1 ps
   FAIL func_fast: core clock skew 35.67 ps is over 1 ps
   FLAT TIMING FAIL
