===================================
Closure by violation class, round 3
===================================

1. Runs
=======

This round adds an ECO stage to the top, which repairs slew, capacitance and
hold on the routed database and routes it again, tries it four times, and runs the own checks and
power reports on the databases of round 2. The slice's RTL and flow did not
change, so its database is that of slice-E4. The runs are listed in the
table below. All flow stages ran on 8 threads.

=========  ==========  ====================================================  ==========
Run        Level       What ran                                              Commit
=========  ==========  ====================================================  ==========
slice-S6   cls_slice   release run on the database of slice-E4               ``5004398``
top-E1     spurge_cls  ECO stage on the routed database of top-V             ``50f7179``
top-E2     spurge_cls  the ECO again, changed nets only, stopped             ``ca8215e``
top-E3     spurge_cls  the ECO again, other nets' guides taken off, stopped  ``195c9f9``
top-E4     spurge_cls  the ECO again, no global route, stopped               ``ccb2e0a``
=========  ==========  ====================================================  ==========

The own checks and power reports on slice-S5 and top-S3 are recorded in
``runs/own_checks.rst``, section 6.


2. Top ECO
==========

Run top-S3 left four classes at the top that the routed database can mend
without a new placement: hold on scan paths between bus stages (-66.3 ps at
SS, -59.9 ps at FF on 388 endpoints), output hold on ``rsp_data`` (-3.8 ps at
FF), slew on 312 pins (0.928 ns at ``_56787_/A``) and two V1.S.2 markers.
The hold paths run from an ungated register of one bus stage into the next
stage's captured register, whose clock comes through a stage gate about
180 ps later::

  g_response_stage[0].u_stage.g_select[7].u_held/q$_DFF_P_/CLK   0.6125
  g_command_stage[3].u_stage.g_select[9].captured[576]$_DFF_P_/SI 0.6938  arrival
  g_command_stage[3].u_stage.g_select[9].captured[576]$_DFF_P_/CLK 0.7960
  slack (VIOLATED)                                                -0.0599

The global route's repair had read parasitics from the global route, and the
detailed route ran longer on the slew nets. The new stage
(``flow/spurge_cls/eco.tcl``) extracts the routed top, reads the result at
the slow and fast corners, and runs ``repair_design`` with 10% margins and
then hold repair with a 10 ps margin, so that no resizing follows the hold
buffers. Only new and resized cells move in legalization. Every signal wire
is then taken off and the top is routed again from a new global route, as
the slice's ECO does, because an incremental global route on a database
without one reroutes every net. The final stage now starts from the ECO's
database.

The stage's own extraction before repair read the figures of top-S3 exactly
(setup -619.3 ps, hold -66.3 ps). Repair mended 413 slew nets with 97 buffers
and 15 resized cells, and inserted 1,168 hold buffers on 1,834 endpoints. It
stopped at -24.8 ps against its 10 ps margin (RSZ-0064) on
``u_return_bus.ret_data[216]``.

The new route ended with no violations (37,591 after
the first, 7,020 after the second), and the stage took 110 minutes and 28.7
GB. The stage's figures before repair and after the new route, on its own
extraction at the slow and fast corners, are given in the table below.

==========================  ======================  ======================
Figure                      Before (top-V)          After (top-E1)
==========================  ======================  ======================
Setup WNS, SS               -619.3 ps               -651.4 ps
Setup TNS, SS               -241.8 ns               -316.6 ns
Hold WNS                    -66.3 ps                -85.4 ps
Hold TNS                    -10.4 ns                -7.9 ns
Slew, worst                 939 ps (680 pins)       870 ps (348 pins)
Capacitance                 none listed             7 pins
==========================  ======================  ======================

Every figure but the hold total and the count of slew pins came out worse.
The new worst hold path runs from ``u_slice1`` ``dout[349]`` into a response
stage's captured register, and its capture clock shows the cause. The leaf
buffer's arrival did not move (784.4 and 784.5 ps at FF), but the stage gate
copy behind it took 93.3 ps against 33.7 ps before, because its gated net
was routed again with the signals::

  before  g_response_stage[1].u_stage.g_select[5].u_gate.u_icg_split3/GCLK  33.7  818.2
  after   g_response_stage[1].u_stage.g_select[5].u_gate.u_icg_split3/GCLK  93.3  877.8

Routing the clock nets again moves the clock arrivals that the hold repair
was computed against, so the ECO cannot converge this way. The database of
top-E1 was not used. The final stage still starts from top-V's route, and
the ECO stage stays in ``flow/spurge_cls/stages.mk`` off that path. It needs
the clock wires held and only the changed nets routed again.

The second run, top-E2, tried that with the same repair (commit ``ca8215e``).
The routed database keeps its global-route guides, so ``global_route
-start_incremental`` and ``-end_incremental`` around the repair rerouted only
the changed nets globally, and only the wires of the 2,557 nets whose pins
changed or moved were taken off. The detailed router still took every net's
guide and routed the whole top again against the wires that it found in
place::

  Completing 10% with 556878 violations.
  Completing 20% with 2315099 violations.
  Completing 30% with 3853808 violations.
  elapsed time = 00:08:07, memory = 33811.58 (MB).

It was stopped there, 18 minutes into the stage. A third run, top-E3, took
the guides of every unchanged net off the database before the detailed
route. The router's first pass read the same counts (556,851 violations at
10%, 2,315,074 at 20%), so it takes its guides from the global router's
state in the session and not from the database, and the run was stopped.
A fourth run, top-E4, held no global route in the session at all. The changed
nets kept their old guides and lost their wires, and the other nets lost
their guides and kept their wires. Its first pass read the same count again
(556,454 violations at 10%), and it was stopped. The counts hardly differ
between the three runs, whichever nets had guides, which points to the wires
left in place as the source of the violations. The cause inside the router
was not traced. Routing the changed nets alone
needs the unchanged nets kept out of the router, for example as special
wires that it treats as fixed, and that was not built in this round.


3. The grant round trip
=======================

The worst setup path of top-S3 is the round trip from a slice's registered
request through the arbiter back into the slice's gate enables. Its terms at
SS are given in the table below, from the path of ``u_slice0`` ``cmd_req`` to
``cmd_grant``.

=========================================  ==========
Term                                       Delay (ps)
=========================================  ==========
Clock to the slice's pin                   859
Slice view, clock to ``cmd_req``           477
Wire from ``u_slice0`` to the arbiter      555
Arbiter (two OA211 and a buffer)           152
Wire back to ``u_slice0``                  444
Arrival at ``cmd_grant``                   2,487
=========================================  ==========

The required time is 1,867 ps: the next edge reaches the slice's pin at
1,926 ps, the slice view's setup at ``cmd_grant`` takes 133 ps, and the
clock reconvergence pessimism of 109 ps less the 35 ps uncertainty gives the
rest back. The wires take
nearly a whole cycle by themselves, so no placement of the arbiter mends the
path. Arbiter copies beside each slice would still carry the farthest slice's
request across the strip (about 550 ps) and miss by some 300 ps. The grant
must come from a register at both levels. A registered grant adds one cycle
to the uncontended read, which stands at exactly the 10-cycle limit
(Spurge-CLS Specification, section 5.1), so the change must also take a
cycle out of the read's path ahead of the output stage. That change rebuilds
both levels and was not started in this round.


4. Release runs and hand-off views
==================================

Run slice-S6 is the slice's release run (``signoff run signoff/cls_slice.toml
--release -j 6``, 18 minutes) on the database of slice-E4 at commit
``5004398``, with the bench case of commit ``4802168``. It failed on the four
classes that slice-S5 lists as open::

  FAIL  slack        29 of 36 items passed, 222 s
  FAIL  clocks       6 of 10 items passed, 862 s
  FAIL  ir           1 of 2 items passed, 933 s
  FAIL  mutants      1 of 2 items passed, 1089 s
  SIGNOFF FAIL cls_slice (not signed off): 25 passed; failed: mutants, ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run of top-S3 stands (``runs/closure2.rst``, section 5).
``make handoff-views`` then wrote the views of both levels into
``build/handoff`` from the databases that slice-S5 and top-S3 judged, after
its rule had compared each flow database and SPEF with the signed-off copy.
The files and their sizes are listed in the table below.

==============================================  ==========================
Files                                           Size of each
==============================================  ==========================
``spurge_cls.gds``, ``cls_slice.gds``           233.4 MB, 73.4 MB
``spurge_cls.lef``, ``cls_slice.lef``           378 kB, 262 kB
``spurge_cls.v``, ``cls_slice.v``               21.2 MB, 9.2 MB
``spurge_cls_CORNER.lib`` (three corners)       2.0 MB
``cls_slice_CORNER.lib``                        1.3 MB
``spurge_cls_CORNER.spef``                      199.0 MB
``cls_slice_CORNER.spef``                       90.5 MB
``spurge_cls_MODE_CORNER.sdc`` (six)            1.1 to 1.2 MB
``cls_slice_MODE_CORNER.sdc`` (six)             0.7 to 0.8 MB
==============================================  ==========================

In ``func`` the reference pins of every hand-off SDC are those of the
sign-off runs at the same corner. In ``shift`` they are not, as before.
The pin table and the clock-tree arcs of the integration notes were written
again from these views.


5. Not done in this round
=========================

- The top's hold, output hold, slew and DRC markers, which the ECO of
  section 2 did not mend.
- The grant round trips at both levels, for the reason in section 3.
- The clock distribution over both levels. ``make check-clock`` on slice-S5
  and top-S3 read 1,407.5 ps of insertion and 493.8 ps of skew.
- The slice's hold on ``ret_data`` and its clock slew and port-register skew.
  Any change to the slice's database rebuilds the top from synthesis, which
  with the top's sign-off takes about four hours.
- IR drop on VDD at both levels, which needs new grids.
