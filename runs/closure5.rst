===================================
Closure by violation class, round 5
===================================

1. Runs
=======

This round built the top again from synthesis on the views of slice-E7, the
slice that carries the slot table fix, and judged both levels on those
databases for release 1.1. The slice was not built again. Its plain run
(slice-S10) and release run (slice-S11) judge the database of slice-E7 with
the present testbench and records. The runs are listed in the table below.
Flow stages ran on 8 threads, the slice's sign-off runs on 4 jobs and the
top's on 7 (plain) and 5 (release).

=========  ==========  ========================================================  ==========
Run        Level       What ran                                                  Commit
=========  ==========  ========================================================  ==========
slice-S10  cls_slice   sign-off of slice-E7                                      ``cf744cb``
slice-S11  cls_slice   release run on slice-E7                                   ``fc97529``
top-W0     spurge_cls  flow from synthesis on slice-E7, stopped at global route  ``cf744cb``
top-W      spurge_cls  flow from synthesis with the new scan chain order         ``fc97529``
top-S4     spurge_cls  sign-off of top-W, stopped after 49 minutes               ``b5f1bef``
top-S5     spurge_cls  release run on top-W                                      ``b5f1bef``
=========  ==========  ========================================================  ==========


2. Top scan chain order
=======================

Run top-S3 left hold misses of -66.3 ps at SS and -59.9 ps at FF on scan
paths between bus stages, from an ungated register into a gated register
whose clock arrives about 180 ps later (round 3 record, section 2). The
tree's stage of top-W0, the first build on slice-E7, showed the same
pattern before repair::

  [INFO RSZ-0046] Found 10295 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -231.033 | -208836.625 | g_command_stage[3].u_stage.g_select[0].captured[59]$_DFF_P_/SI
      final |       7 |    7713 |            0 |    +0.6% | -114.929 | -13155.185 | g_command_stage[3].u_stage.g_select[1].captured[67]$_DFF_P_/SI

The scan stage walked each chain's band in a serpentine over 10 um rows and
took the flops in the order met, so a gated flop often followed an ungated
one. Each band is now walked twice, first over the flops behind clock gates
and then over the ungated ones (commit ``fc97529``). A step from a gated flop
into an ungated one has the late clock at its launch, which leaves hold with
margin, and each chain has at most one such step. Of the 12,178 scan flops
of the top, 320 are ungated. The figures at the tree's stage are given in
the table below.

===================================  ======================  ======================
Figure at the tree's stage           top-W0                  top-W
===================================  ======================  ======================
Hold before repair                   -231.0 ps               -149.6 ps
Endpoints missing hold               10,295                  10,008
Hold after repair (margin 10 ps)     -114.9 ps               -36.0 ps
Hold buffers inserted                7,713                   7,556
Worst endpoint after repair          bus stage SI            ``u_return_bus.ret_data[52]``
===================================  ======================  ======================

Most of the hold endpoints remain, because most chain steps run between
flops of different clock gates, whose copies are placed and timed by the
tree independently. The order by gate copy is not known at the scan stage,
which runs before the tree.


3. Top on the views of slice-E7
===============================

Run top-W is the top built from synthesis on the views of slice-E7 with the
new chain order. The slice's outline sets the top's die, which is now
749.25 x 299.70 um (749.95 x 299.97 um before), so the M9 straps under the
bumps moved by 0.135 um and the committed feed points were written again from
the new grid (commit ``b5f1bef``). The global route ended without overflow
and the detailed route without violations. The figures of the two sign-off
runs of the top are given in the table below, at SS in func unless stated.

===============================  ==============================  ==============================
Figure                           top-S3 (slice-E4 views)         top-S4 (slice-E7 views)
===============================  ==============================  ==============================
Setup                            -619.3 ps, 2,690 endpoints      -515.6 ps, 2,572 endpoints
Setup TNS                        -287.2 ns                       -270.8 ns
Worst setup path                 ``u_slice0`` cmd_req to         ``u_slice3`` rsp_req to
                                 cmd_grant                       rsp_grant
Setup at TT                      not in the records              -175.3 ps, 20 endpoints
Hold at SS                       -66.3 ps                        passes
Hold at TT                       not in the records              -31.5 ps, 4 endpoints
Hold at FF                       -59.9 ps, 388 endpoints         -52.4 ps, 90 endpoints
Output hold at FF (rsp_data)     -3.8 ps                         -8.9 ps, 84 pins
Slew over 0.32 ns at SS          312 pins, up to 0.928 ns        293 pins, up to 0.798 ns
===============================  ==============================  ==============================

The worst setup paths are still the grant round trips, from a slice's
registered request through the arbiter and back into the slice's gate
enables in one cycle. The hold misses left at FF are chain steps between
flops of two different gates, for example::

  u_command_port.g_entry[2].u_entry_gate.u_icg_split31/GCLK                    0.6069
  g_command_stage[3].u_stage.g_select[1].u_gate.u_icg_split3/GCLK              0.8344
  g_command_stage[3].u_stage.g_select[1].captured[65]$_DFF_P_/SI   slack       -0.0524

The two gate copies' clocks differ by 228 ps at FF. The chain step follows
placement, and the tree does not balance the strip's gated branches against
each other, which is the clock distribution item of the closure plan.

The top's plain run top-S4 was stopped by the kernel's out-of-memory killer
after 49 minutes, with its sign-off process at 17 GB, while the release run,
the own checks and the hand-off views ran beside it. It had printed its
slack, electrical and clock results, which equal those of top-S5. The
release run top-S5 is the top's run of record for this round.


4. Own checks and power
=======================

The own checks read the sign-off copies of both databases, and
``make check-ir`` read top-S5's IR solution. Their results are given in the
table below, against those on slice-S5 and top-S3.

=======================  ===============================  ===============================
Check                    slice-S5 and top-S3              slice-E7 and top-W
=======================  ===============================  ===============================
Flat timing, func SS     setup -665.9 ps, hold -66.3 ps   setup -558.0 ps, hold +3.2 ps
Flat timing, FF          hold -59.9 ps func, -44.5 shift  hold -52.4 ps func, -10.2 shift
Clock over both levels   insertion 1,407.5, skew 493.8    insertion 1,340.7, skew 431.3
IR over both levels      VDD 3.40%                        VDD 3.28%
Power ratios             idle 6.1%, quarter 34.9%         idle 6.0%, quarter 35.3%
Scan, four-state,        pass                             pass
gating, SLVT, SRAM
enables
=======================  ===============================  ===============================

The flat setup path is the grant round trip from ``u_slice0``'s ``cmd_req``
into its output stage. The power reports are in the power record, section 7.


5. Release 1.1
==============

The verdicts were as follows::

  SIGNOFF OPEN cls_slice (not signed off): 26 passed; open: ir, drc, slack            (slice-S10)
  SIGNOFF FAIL cls_slice (not signed off): 26 passed; failed: ir, drc, slack          (slice-S11, release)
  SIGNOFF FAIL spurge_cls (not signed off): 23 passed; failed: ir, drc, slack,
    clocks, electrical, levels, record                                                (top-S5, release)

Run top-S5's record check read ``runs/signoff.csv`` with top-S3's setup
figure (-619.3 ps). The file now holds the figures of top-S5 and slice-S10.
The hand-off views were written by ``make handoff-views`` from the same
databases.

The check lines of runs slice-S10, slice-S11 and top-S5 are kept in
``cls_slice/signoff_slice-S10.txt``, ``cls_slice/release_slice-S11.txt`` and
``spurge_cls/release_top-S5.txt``.


6. Not done in this round
=========================

- The grant round trips (-515.6 ps at the top, -558.0 ps flat), which need a
  registered grant at both levels and a new build of both.
- The seven-write turn, as in the round 4 record.
- The top's clock slew of 329.5 ps sits on a tree leaf net,
  ``clknet_4_13__leaf_clk_strip_west_net_regs``, whose 11 sinks span 124 um
  (x 129.9 to 253.5) from a driver at x 220.4. The tree's clustering takes no
  limit on a leaf's span at the top. Not changed in this round.
- The top's hold at FF on chain steps between gates, its slew (0.798 ns at
  ``wire60833/A``), IR (2.10% on VDD at ``u_slice0``) and two V1.S.2 markers.
- The slice's misses of round 4, unchanged, since the slice was not built
  again.
- A plain run of the top, which the out-of-memory stop left without a
  verdict.
