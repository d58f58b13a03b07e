====================================
Closure by violation class, round 11
====================================

1. Runs
=======

This round looked for the cause of slice-E11's stalled ECO in its routed
database, changed the scan chain order at both levels and the slice's
placement near its pins, and built the slice again from its placement on
the same machine. The runs are listed in the table below. Flow stages ran
on 8 threads and the trials on 4 to 8.

=============  ==========  ==========================================================  ===========
Run            Level       What ran                                                    Commit
=============  ==========  ==========================================================  ===========
slice-CT20     cls_slice   trial of the slice's tree stage on slice-E11's placement,   ``d956e1c``
slice-CT40                 gate clusters within 20 and 40 um
slice-SO       cls_slice   trial of the tree stage with the chains ordered by clock    ``d956e1c``
                           branch, on slice-E11's placement
top-SO         spurge_cls  trial of the top's tree stage with the chains ordered by    ``d956e1c``
                           clock branch, on top-L's scan database
slice-E12      cls_slice   placement to GDS and the timing views                       ``1618ad5``
=============  ==========  ==========================================================  ===========


2. Hold buffers in slice-E11's routed database
==============================================

Slice-E11's routed database holds 5,828 hold buffers among its 53,033
cells, inserted by the tree and global route stages (5,081 and 747). Its
ECO then found 4,662 endpoints within its hold margin of 20 ps and
inserted 5,365 more. A session on that database, with the ECO's own
extraction at all three corners, sorted the 4,660 endpoints within 20 ps
by pin and startpoint:

========================================  =========
Endpoint                                  Count
========================================  =========
SI pin, from a register                   2,777
D pin, from an input port                 1,371
SRAM write data, from a register          409
D pin, from a register                    84
SRAM address, from a register             8
SI pin, from an input port                11
========================================  =========

Only 240 of them missed hold outright (-14.8 ps at worst), 225 from
``in_data`` and ``ret_data``. The worst, ``in_data[1]`` into
``u_request_queue.stage_data[1]``, already passes through four hold
buffers and the port buffer (61.6 ps at FF), and its register's clock
arrives 64.4 ps after the reference register's::

  clkbuf_4_0_0_clk/Y (BUFx12f_ASAP7_75t_R)    20.6  114.8
  clkbuf_leaf_148_clk/A (BUFx12f_ASAP7_75t_R) 39.0  153.7
  ...
  u_request_queue.stage_data[1]$_DFF_P_/CLK          203.6

The level-4 buffer ``clkbuf_4_0_0_clk`` drives 12 leaf buffers over 42 by
30 um in the south-west corner, where the input registers stand. Its leaf
``clkbuf_leaf_148_clk`` is 37.6 um away (Manhattan), and the routed wire to it took
39.0 ps. The clock arrivals by port group, halfway between early and
late, were read at the fast corner on trial slice-SO's tree database
(section 4; its tree is slice-E11's, with the same latency report) by the
placement estimate, and on slice-E11's routed database:

==================  ========  ====================  ====================
Registers           Count     Tree stage            Routed
==================  ========  ====================  ====================
all                 7,888     mean 166.0            mean 157.0
from ``in_data``    512       153.8 to 182.6        142.2 to 193.5
from ``ret_data``   1,024     154.8 to 175.8        144.0 to 185.8
others              6,281     150.1 to 185.2        136.8 to 182.7
==================  ========  ====================  ====================

The routed tree clocks the input registers up to 36 ps after the mean,
and the input delay counts from the mean with a minimum of 0. Every input
bit therefore needs some 35 to 55 ps of delay before the ECO's margin,
and the port buffers and their hold buffers stand in the rows along the
pins. That is where slice-E11's ECO overflowed (section 4 of the round 10
record).

The SI pins are the larger share. The chains were ordered by location in
the placement stage, before the tree stage split each clock gate into
copies of at most 24 sinks, so that most SI nets joined flops on two
different copies.


3. Gate clusters of the tree builder
====================================

The tree builder clusters the gate copies four at a time, and without a
diameter it took the whole slice (CTS-0204, clustering diameter 168 um).
Trials slice-CT20 and slice-CT40 gave the clusters 20 and 40 um on
slice-E11's placement:

=========================  ===========  ==========  ==========
Tree stage                 slice-E11    slice-CT20  slice-CT40
=========================  ===========  ==========  ==========
Hold endpoints (10 ps)     2,797        2,731       2,740
Hold buffers               5,081        4,753       5,095
Latency, SS                139.0 to     129.7 to    132.4 to
                           386.5 ps     392.5 ps    389.7 ps
Setup skew                 134.4 ps     149.4 ps    142.5 ps
=========================  ===========  ==========  ==========

Neither changed the tree's spread, and the diameter was left as it was.


4. Scan chains by clock branch
==============================

The tree stage now orders each chain again after the gate split
(``flow/common/scan_order.tcl``). A chain keeps its flops, the flops of
one clock net follow each other, and the groups are visited in the
placement stage's serpentine by their centres. At the top, where the scan
stage makes one chain of each band and puts its gated flops ahead of its
ungated ones, each chain keeps its flops and that split
(``flow/spurge_cls/chain_order.tcl``). Chain lengths and the count of
inversions on each chain are unchanged.

=================================  ==========  ==========  ==========  ==========
Tree stage                         slice-E11   slice-SO    top-L       top-SO
=================================  ==========  ==========  ==========  ==========
SI links on one clock net          \-          6,849       \-          10,997
                                               of 7,888                of 12,194
Hold endpoints (10 ps margin)      2,797       2,268       8,548       4,655
Hold buffers                       5,081       4,509       9,880       5,939
Setup after repair                 +21.8 ps    +21.9 ps    -139.8 ps   -145.3 ps
Hold after repair                  +7.0 ps     +9.0 ps     +2.6 ps     +5.9 ps
=================================  ==========  ==========  ==========  ==========

Of slice-SO's 2,268 endpoints, 90 were SI pins. Most of the rest were
input ports (1,531) and SRAM write data (637).


5. Room beside the slice's pins
===============================

The slice's placement stage now holds the first 8 um above the core's
south edge, where every pin stands, to 25% during global placement with a
partial blockage, and removes it before detailed placement. Left in
place, the blockage stopped the stage: the detailed placer took it for a
hard one and reported 153 tap cells in it outside their rows (DPL-0004,
DPL-0033). The top's placement removes its own partial blockage in the
same way.


6. The slice built again
========================

Slice-E12 ran the slice flow of commit ``1618ad5`` from its placement on
the machine of slice-E11, with the synthesis, scan, floorplan and power
grid stages of slice-E11 (the same inputs). Its stages took 679 s
(placement, beside other runs), 155 s (tree), 289 s (global route), 40.4
minutes (detailed route, 20.6 GB at its peak, 0 violations after seven
passes), 42.9 minutes (ECO, 23.5 GB) and 187 s (final stage). The table
below sets it against slice-E11.

======================================  ===================  ===================
Figure                                  slice-E11            slice-E12
======================================  ===================  ===================
Setup after placement                   \-                   +53.1 ps
Hold buffers, tree stage                5,081                4,506
Hold endpoints at the tree (10 ps)      2,797                2,428
Hold buffers, global route              747                  1,143
Setup after the global route stage      +9.7 ps              -12.3 ps
ECO, before repair: setup, hold         -11.3 ps, -14.8 ps   -22.7 ps, +3.9 ps
ECO, endpoints within 20 ps of hold     4,662                1,655
ECO, hold buffers                       5,365                1,642
ECO, global route at 0.25               597 overflows        0 overflows
ECO, detailed route                     stopped at 831       0 after six passes
                                        markers (pass 15)    (19,014 in pass 0)
ECO's own timing after the route        \-                   setup -1.9 ps,
                                                             hold +9.7 ps
Final stage: setup, hold                \-                   +0.8 ps, +9.1 ps
======================================  ===================  ===================

The ECO's setup repair took the routed slice from -22.7 ps to +20.5 ps
on 518 endpoints, and its new route gave 22.4 ps of that back. The
congestion reports ``eco_congestion.rpt`` and ``eco_congestion_retry.rpt``
left in the build folder are slice-E11's; this ECO's global route had no
congestion to report.


7. Sign-off of slice-E12
========================

Sign-off run slice-S17 (commit ``1618ad5``, 6 jobs, 25 minutes) passed
every check but one::

  SIGNOFF FAIL cls_slice (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
  fail setup/func/SS: -0.005004 ns (at least 0), rst_n to u_page_loop.g_buffer[1].u_buffer_gate.u_icg_split25/ENA; 4 of 17720 endpoints miss, by 0.0105 ns in all

The four endpoints are enables of the page loop's split gate copies,
reached from ``rst_n`` through the reset's buffer tree and the OR term that
holds every gate open in reset. Its other figures are set against
slice-S16 (on slice-E10) in the table below, and its check lines are in
``cls_slice/signoff_slice-S17.txt``.

=============================  ==============  ==============
Figure                         slice-S16       slice-S17
=============================  ==============  ==============
Setup, SS                      +7.9 ps         -5.0 ps
Hold                           +4.2 ps         +11.2 ps
Cell area                      7,323.15 um2    7,073.02 um2
Power, sign-off window, TT     34.34 mW        34.12 mW
Wire length                    443,300 um      436,491 um
=============================  ==============  ==============

The ECO repairs setup before the new route of every net, which in
slice-E12 gave back 22.4 ps, more than its margin of 20 ps. The margin is
now 35 ps (slice-E13).


8. The ECO with a setup margin of 35 ps
=======================================

Slice-E13 ran the ECO of commit ``858dc03`` on slice-E12's routed
database, then the final stage, GDS and the timing views. Its setup repair
resized 121 cells (34 upsized, 87 to a faster threshold) on 901 endpoints
and left +35.0 ps; the hold repair inserted 1,642 buffers, as in slice-E12.
The global route had no overflow at 0.25, and the detailed route ended
with 0 violations after seven passes (18,390 in the first). The ECO took
42.4 minutes.

=============================  ==============  ==============
Figure                         slice-E12       slice-E13
=============================  ==============  ==============
ECO, after setup repair        +20.5 ps        +35.0 ps
ECO, after the new route       -1.9 ps         +18.7 ps
ECO, hold after the route      +9.7 ps         +8.1 ps
Final stage: setup, hold       +0.8, +9.1 ps   +23.1, +6.3 ps
=============================  ==============  ==============


9. Sign-off of slice-E13
========================

Sign-off run slice-S18 (commit ``858dc03``, 6 jobs, 21 minutes) gave::

  SIGNOFF PASS cls_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its check lines are in ``cls_slice/signoff_slice-S18.txt``, and its
figures, written to ``signoff.csv``, are set against slice-S16's below.

===================================  ====================  ====================
Figure                               slice-S16             slice-S18
===================================  ====================  ====================
Setup, func, SS / TT / FF            +7.9 / +184.7 /       +16.1 / +191.7 /
                                     +275.0 ps             +279.1 ps
Hold, SS / TT / FF                   +32.8 / +20.4 /       +34.9 / +23.4 /
                                     +4.2 ps               +10.1 ps
Clock slew, TT                       39.5 ps               44.2 ps
Port-register skew, SS               41.8 ps               37.3 ps
IR drop, VDD / VSS                   0.297 / 0.302%        0.289 / 0.325%
Cell area                            7,323.15 um2          7,073.75 um2
Utilization, macros counted          56.5%                 55.7%
Power, sign-off window, TT           34.34 mW              34.12 mW
Router markers, judged DRC markers   0, 0                  0, 0
===================================  ====================  ====================

The worst setup path at SS is ``rsp_grant`` into the output stage's word,
so the reset's paths into the gate enables pass there too. The
worst hold path at FF is ``ret_data[246]`` into the return buffer. The
slice's own cells are 250 um2 fewer than slice-E10's (the hold buffers
of each stage were not counted on slice-E10), and utilization stays above the 52% that the floorplan was sized
for.

The clock arrivals of the input registers were read again on slice-E13's
final database with its own parasitics, at the fast corner, as in
section 2. The mean is 156.8 ps; the registers of ``in_data`` lie between
144.3 and 175.4 ps and those of ``ret_data`` between 148.5 and 173.1 ps,
up to 19 ps after the mean, where slice-E11's routed tree put them up to
36 ps after it.


10. The top's tree stage on slice-E13
=====================================

Main's top flow ran from synthesis to the tree stage on slice-E13's views
(run top-M, commit ``858dc03``). Its chains kept 10,970 of their links on
one clock net. Against top-L, on views of slice-E11's routed database:

==================================  ==================  ==================
Tree stage                          top-L               top-M
==================================  ==================  ==================
Insertion and skew over both        1,003.1 ps,         1,002.6 ps,
levels, SS                          188.3 ps            156.0 ps
Hold endpoints before repair        8,548               2,398
Hold buffers                        9,880               343
Setup after repair                  -139.8 ps           -88.4 ps
                                    (TNS -63,708 ps)    (TNS -58,017 ps)
Hold after repair                   +2.6 ps             +5.8 ps
==================================  ==================  ==================

The insertion delay over both levels stays near 1 ns against the limit of
595 ps. The trunk is built of ``BUFx12f_ASAP7_75t_R`` every 90 um on
default-width wire, with no non-default rule in the flow, where the
specification's budget (section 8.3) assumes triple-width wire and a
repeater every 250 um. On top-L's worst paths the strip's registers sat some 550 ps below the
strip tap, behind chains of single-fanout buffers in the tree builder's
H-tree. Top-M's global route was stopped to land the round, about 45 minutes
into its first route, at the 17th of its 30 extra iterations against
overflow; no figure of it was read.


11. CI
======

CI passed on a clean clone of commit ``1618ad5`` in 969.6 s (16 min 10 s)
with an empty HOME, while slice-E12's 8-thread build ran beside it, and on
a clean clone of ``67d37db`` in 758.2 s (12 min 38 s) beside top-M's
8-thread global route. The slice's placement stage, with the pin band, is
part of CI.


12. Still open
==============

- The top: setup, hold, clocks, slew, VDD drop and DRC as in top-S8; it
  has not been routed or signed off on slice-E13 (section 10).
- The top's clock trunk and strip tree against the insertion limit of
  595 ps (section 10).
- The top's global route: the incremental route by resistance after its
  slew repair (round 10 record, section 5) is still main's; top-M's global
  route was stopped in its first route.
- The own checks over both levels, the power reports and the hand-off on
  slice-E13.
- The repeatability of the flow across machines: slice-E13 was built from
  slice-E11's floorplan on the same machine.
- The slice's utilization, 55.7% against 52%.
- The input registers' clock after the route, which sets most of the
  input ports' hold buffers: up to 36 ps after the mean in slice-E11
  (section 2) and up to 19 ps in slice-E13 (section 9). No step of the
  flow sets it.
- Release 1.2 stays the release; no release run was made this round.
