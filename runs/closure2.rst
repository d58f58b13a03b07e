===================================
Closure by violation class, round 2
===================================

1. Runs
=======

This round re-pipelines the top's command and response chains and rebuilds
both levels from synthesis in an empty build folder. The runs are listed in
the table below. Slack is at the slow corner in func, hold at the fast corner
unless stated. All flow stages ran on 8 threads, the trial on 6.

=========  ==========  ====================================================  ==========
Run        Level       What ran                                              Commit
=========  ==========  ====================================================  ==========
slice-E4   cls_slice   the flow of slice-E2 again, synthesis to GDS           ``592d21a``
slice-S4   cls_slice   whole sign-off of slice-E4, bench of ``592d21a``           ``592d21a``
top-U      spurge_cls  trial to global route on views of the placed slice     ``592d21a``
top-V      spurge_cls  synthesis to GDS on the views of slice-E4              ``ffa2285``
slice-S5   cls_slice   whole sign-off of slice-E4 with the new bench case      ``4802168``
top-S3     spurge_cls  whole sign-off of top-V, plain and release runs        ``4802168``
=========  ==========  ====================================================  ==========

Run slice-E4 repeated slice-E2 exactly at every stage that both logged
(global route -13.9 ps, -99.4 ps TNS, hold -4.5 ps; before the ECO -11.6 ps
and -5.7 ps), and slice-S4 and slice-S5 read the figures of slice-S3: setup -31.8 ps on
38 endpoints (``cmd_grant`` into the output stage's gate enables), hold
-42.2 ps at FF on 341 endpoints (``ret_data`` into the return buffer), clock
slew 68.3 ps at TT, port-register skew 67.8 ps, IR 0.681% on VDD. The slice's
RTL did not change, so none of its classes moved.


2. Command and response chains
==============================

Run top-S2 missed setup by 916.1 ps on the command chain, which ORed the four
stages' words and crossed the strip in one cycle. Each bus stage now holds its
own copies of the registered grant under its slice and captures the slice's
word in the cycle after the grant, and only captured words cross the strip in
the next (commit ``17eb5ef``). The output ports queue three words behind the
port register and write every arriving word, so the ready pin reaches only the
port register and its load multiplexers. The uncontended read takes 10 cycles
to ``mcmd_valid``, at the limit (Spurge-CLS Specification, section 5.1).


3. Gate enables in the router
=============================

At the tree of the trial top-U, a slice's ``in_ready`` reached the router's
skid and issue gate enables through the head logic::

  u_slice3/in_ready (cls_slice)          297.7  1222.2
  _43601_/Y (NAND2x1_ASAP7_75t_R)        539.3  2437.2
  u_router.u_skid_gate.u_icg_split20/ENA          2513.1
  library setup time                     -239.0
  slack (VIOLATED)                               -778.1

The router's gates now open on register state alone, with load multiplexers
on the old conditions in front of the registers, and the register file
registers the slices' ``init_done`` and ``init_page`` before use (commit
``e606348``). The skid entry's enable still fans out to its 23 gate copies
along the strip from one gate, which the tree's report of top-V shows before
repair (``OAI21x1``, 561 ps, -411.7 ps). The ICG's setup of 235 to 239 ps at
SS is the largest single term on every path into a gate enable.


4. Global route and its repair
==============================

The trial's global route converged with no overflow after 13 extra
iterations (17 minutes), and so did top-V's (17.7 minutes), with the M6
straps at 5.4 um. Setup fell from the tree's estimate to the global route's
parasitics in both:

==================  ============  ============
Figure              top-U         top-V
==================  ============  ============
Setup WNS, tree     -231.6 ps     -305.1 ps
Setup WNS, grt      -494.6 ps     -588.4 ps
Hold WNS, grt       -82.6 ps      -152.4 ps
==================  ============  ============

Repair on global-route parasitics is slow, because every repeater sends the
incremental router over its net again. In the trial ``repair_design`` mended
all 1,106 slew violations in about 25 minutes, and setup repair then took 15
minutes for -494.6 to -447.6 ps. The stage keeps the slew and hold repair
and leaves setup to the tree's stage (commit ``ffa2285``). In top-V it
inserted 1,491 buffers on 1,013 nets for slew and 1,566 hold buffers, and
read setup -570.5 ps and hold -80.1 ps afterwards, in 59 minutes.

The worst endpoints after the global route are the slices' ``cmd_grant``
(-577.5 ps at ``u_slice0``) and ``rsp_grant`` (-493.0 ps at ``u_slice3``),
the slice clock gates' enables (-480.5 ps), the response stages' grant
copies (-319.2 ps) and the response port's data (-305.5 ps). The grant paths
are round trips: the slice's registered request leaves through its output
delay, crosses to the arbiter in the middle of the strip and returns as the
grant into the slice's gate enables in the same cycle. No resizing mends
them. The fix is the one that the slice's own setup miss needs, a grant that
the slice takes from a register, and it changes both levels.


5. The top after this round
===========================

Detailed routing of top-V ended clean after 70.4 minutes (25.7 GB peak),
with the violations after each pass falling as 35,356, 6,678, 4,515 and on to
0. The final stage read setup -619.3 ps and hold -66.3 ps on its own
extraction. Run top-S3 judged it (``signoff run signoff/spurge_cls.toml -j 8
--record``, 79 minutes beside a release run). The classes of top-S2 and
top-S3 are compared in the table below.

==================  ==========================================  ==========================================
Class               top-S2                                      top-S3
==================  ==========================================  ==========================================
Setup, SS, func     -916.1 ps, 4,180 endpoints, command chain   -619.3 ps, 2,690 endpoints, grant round
                                                                trip (``u_slice0`` ``cmd_req`` to
                                                                ``cmd_grant``)
Hold                -7.9 ps at FF (4), -13.2 ps shift at SS     -66.3 ps at SS, -59.9 ps at FF (388),
                                                                scan paths between bus stages
Output hold         passed                                      -3.8 ps at FF on ``rsp_data`` (108)
Electrical          slew 0.887 ns on 2,396 pins                 slew 0.928 ns on 312 pins
Clock slew, TT      186.3 ps on 122 pins                        202.1 ps on 85 pins
Port skew, SS       109.1 ps on 4 of 4,519                      116.2 ps on 984 of 2,243
IR, full load       2.43% VDD, 2.31% VSS                        2.04% VDD, 1.68% VSS (passes)
DRC                 passed                                      2 markers of V1.S.2
Power, workload     175.34 mW                                   184.15 mW
Bench, gate level   passed, 24 of 24                            passed
==================  ==========================================  ==========================================

The command chain left the worst paths. Setup now ends at the slices' grant
pins, whose round trip section 4 describes, and at TT only 183 endpoints miss
(-268.5 ps). The hold misses lie on scan paths from one bus stage's ``held``
copy to the next stage's captured register, whose chain order follows
location but whose clocks come from different gate copies. The closer M6
straps took VSS under its limit and VDD from 2.43% to 2.04%. The two DRC
markers are new and were not traced.

The release run of top-S3 failed on ir, drc, slack, clocks, electrical and
levels, as it must with items open. The plain run ended ``SIGNOFF FAIL``
only on drc, whose markers have no pending row at the time of the run.


6. Not done in this round
=========================

- The grant round trips at both levels (the slice's -31.8 ps and the top's
  -619.3 ps), which need a registered grant in the slice and the top.
- The clock distribution over both levels (insertion, skew, slew, port
  registers), and the slice's input hold on ``ret_data``.
- The own checks, the power reports and the IR maps on slice-S5 and top-S3:
  the session ended before they could run, so their last figures are those
  of the earlier databases in ``runs/own_checks.rst``.
- The two DRC markers and the remaining slews at the top.
- A load multiplexer on the router's skid entry and an assertion beside its
  data gate, left for the next RTL change (Spurge-CLS Design Review, section
  3).

The picture of the whole block (``runs/block.png``) and of the routed top
(``runs/spurge_cls/route.png``) were drawn again from the final DEFs of
slice-E4 and top-V (``make -f flow/Makefile picture-top picture-block``).
