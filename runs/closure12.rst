====================================
Closure by violation class, round 12
====================================

1. Runs
=======

This round rebuilt the top's clock trunk, changed the top's global route
stage to one repair round, gave the top's detailed route the deck's V1
spacing, and ran the top from its tree stage on slice-E13's views. The
runs are listed in the table below. Flow stages ran on 8 threads and the
trials on 2 to 8.

=============  ==========  ==========================================================  ===========
Run            Level       What ran                                                    Commit
=============  ==========  ==========================================================  ===========
top-CT1        spurge_cls  trial of the top's tree stage on top-M's scan database:     ``fd7d87f``
                           the trunk of this round
top-CT2        spurge_cls  as top-CT1, with the tree builder's buffers 100 um apart    ``fd7d87f``
top-CT3        spurge_cls  as top-CT2, with gate clusters of up to 8 within 40 um      ``fd7d87f``
top-GC         spurge_cls  trial of a global route by CUGR on top-M's tree database    ``a6da61b``
top-G15        spurge_cls  trial of the first global route at an adjustment of 0.15    ``a6da61b``
                           on top-M's tree database
slice-V1       cls_slice   trial of the slice's detailed route on slice-E12's global   ``fd7d87f``
                           route with V1 cuts 23 nm apart
top-N          spurge_cls  main's top flow from the tree stage on slice-E13's views    ``fd7d87f``,
                                                                                       ``bc6a032``
top-N15        spurge_cls  trial of top-N's global route stage at an adjustment of     ``bc6a032``
                           0.15
=============  ==========  ==========================================================  ===========

Trials ran in folders of their own under the build cache, on copies of
the flow's scripts that take the changed setting from the environment;
top-CT1's copy does what commit ``fd7d87f`` does, and its figures equal
top-N's tree stage to the digit.


2. The clock trunk
==================

Round 11 found the trunk built of ``BUFx12f_ASAP7_75t_R`` every 90 um on
default-width wire with no non-default rule, where the specification's
budget (section 8.3) assumes wide wire and a repeater every 250 um, and
each slice's gate (``ICGx1_ASAP7_75t_R``) followed by a ``BUFx12f`` to
drive the slice's clock pin. On top-M's placement estimate each 90 um
stage of the trunk took 44 to 50 ps, about 0.53 ps/um: the buffers' own
delay, not the wire, set the trunk's delay.

Commit ``fd7d87f`` changes three things in the top's tree stage:

- the trunk's 15 nets (clock port to the slices' clock pins and to the
  strip tap) take a non-default rule of twice the width at twice the
  spacing on M4 to M7, which halves their resistance per um;
- the repeaters stand every 150 um instead of every 90 um;
- each slice's gate becomes an ``ICGx8DC_ASAP7_75t_R`` that drives the
  slice's clock pin with no buffer after it.

The placement estimate, on which the tree stage balances and repairs,
uses one clock wire (M5's resistance) for every clock net and does not
see the rule, so it reads the longer stages as slower (59 to 87 ps for
150 um); the routed extraction is the figure that decides. Two trials
changed the tree builder below the strip tap as well.

==================================  ============  ============  ============  ============
Tree stage, top-M's scan database   top-M         top-CT1       top-CT2       top-CT3
==================================  ============  ============  ============  ============
Top registers' arrival, SS          846.6 to      826.7 to      784.9 to      819.8 to
                                    1,002.6 ps    982.7 ps      946.8 ps      977.4 ps
Slices' flops' arrival, SS          901.0 to      838.3 to      838.3 to      838.3 to
                                    904.7 ps      842.1 ps      842.1 ps      842.1 ps
Skew over both levels               156.0 ps      156.0 ps      161.9 ps      157.6 ps
Hold buffers                        343           312           1,171         1,021
Setup after repair                  -88.4 ps      -83.6 ps      -81.3 ps      -76.5 ps
Setup TNS                           -58,017 ps    -39,665 ps    -44,837 ps    -53,597 ps
Hold after repair                   +5.8 ps       +6.8 ps       +3.2 ps       +1.4 ps
==================================  ============  ============  ============  ============

The slices' flops come 63 ps earlier with the strong gate. Buffers every
100 um in the strip's tree (top-CT2) took 36 ps off the top's registers
but almost quadrupled the hold buffers, and larger gate clusters
(top-CT3) gained nothing, so main keeps the tree builder's settings. The
strip's tree stays the largest term: on top-CT1 its registers sit 380 to
535 ps below the strip tap, behind chains of single-fanout
``BUFx12f`` (four in a row at the first level of each branch) and the
gates.


3. The top's global route
=========================

The top's first global route by resistance took 58 minutes in trial top-L
and 51 minutes in top-N, nearly all of it in FastRoute's extra iterations
against overflow. Its final report shows where the demand lies: in top-N,
40.5% of M2's tracks, 36.3% of M4's and 38.1% of M6's, against 29.2% of
M3's, 17.1% of M5's and 7.9% of M7's. The strip's buses run east and west,
so the horizontal layers overflow while the vertical ones stand nearly
empty, and every extra iteration reroutes nets through the same
horizontal layers.

Two other ways of routing were tried on top-M's tree database:

==================================  ==============  ==============  ==============
First global route, top-M's tree    FastRoute 0.25  CUGR            FastRoute 0.15
database                            (top-M)         (top-GC)        (top-G15)
==================================  ==============  ==============  ==============
Time                                stopped after   58 s            33.0 min
                                    45 min
Overflow at the end                 \-              200,218         0
Wire length                         \-              3.12 m          2.60 m
Setup, SS                           \-              -2,411.1 ps     -100.8 ps
Setup TNS                           \-              -760,750 ps     -64,657 ps
Hold                                \-              -262.1 ps       -0.8 ps
==================================  ==============  ==============  ==============

The same first route at 0.15 on top-N's tree database (trial top-N15)
took 37.8 minutes against top-N's 51.2 (56.9 in its second run), with 2.60 m of wire against 2.79 m, setup -78.6 ps (TNS
-45,835 ps) against -75.8 ps (-32,885 ps) and hold -10.3 ps against
-44.2 ps before repair.

CUGR (``global_route -use_cugr``) finished in a minute but left 200,218
units of overflow, and its detours put the trunk's last stage at 149 ps
and a wire from the return bus into ``u_slice0`` at 1.35 ns: it cannot
serve here. FastRoute with an adjustment of 0.15 in place of 0.25 gives
each layer about 15% more tracks, and its iterations ended after 11 of 30
with no overflow, in 33 minutes against 51 in top-N and 58 in top-L. It has not been routed in detail,
and a fuller route is harder for the detailed router; top-AA's detailed
route at 0.25 converged in six passes.

The stage's repair after the first route was two rounds, each ending in
an incremental route by resistance of the changed nets; in trial top-L
the first of them took about 80 minutes (round 10 record, section 5).
Commit ``fd7d87f`` repairs slew, setup and hold in one round on the first
route's estimate and routes the changed nets once. Section 5 gives what
that did in top-N.


4. V1 cuts 23 nm apart
======================

The cause of the V1.S.2 markers was traced in round 10 (section 6): the
deck asks 23 nm from corner to corner between two V1 cuts with M2
end-caps, and the router's technology LEF gives V1 a spacing of 18 nm,
which the router measures edge to edge in any direction. Setting V1's
spacing to 23 nm for the router's session makes it keep every pair of
cuts 23 nm apart, corners included. Facing cuts, for which the deck asks
18 nm, then keep 5 nm more than they need; two cuts on neighbouring M2
tracks at the same x, which the deck allows, are no longer allowed, and
that could take access points from cells' M1 pins.

Trial slice-V1 read whether it does. It ran the slice's detailed route on
slice-E12's global route with the rule, on 6 threads:

=================================  ======  =====  =====  ===  ===  ===  ===
Violations after each pass         0       1      2      3    4    5    6
=================================  ======  =====  =====  ===  ===  ===  ===
slice-E12, kit's rule (8 threads)  18,685  3,067  2,499  85   12   12   0
slice-V1, 23 nm (6 threads)        18,707  3,042  2,473  89   4    4    0
=================================  ======  =====  =====  ===  ===  ===  ===

The route ended clean after the same number of passes, in 51.5 minutes.
Commit ``aa3c685`` sets the rule in the top's route stage only, and puts
the kit's rule back before the database is saved, so that sign-off and
the later stages read the kit's technology. The slice, whose sign-off
found no V1.S.2 marker, keeps its flow. Whether the rule removes the
markers is read only by the top's sign-off DRC (section 6).


5. Top-N: the top on slice-E13's views
======================================

Top-N ran main's top flow on slice-E13's views, from the tree stage, on 8
threads. Its tree stage (commit ``fd7d87f``, 558 s) equals trial
top-CT1. Its first global route took 51.2 minutes and read setup -75.8 ps
(TNS -32,885 ps) and hold -44.2 ps before repair, with no overflow.

The repair round then stalled. ``repair_design`` mended 209 slew
violations with 303 buffers in 207 nets and 30 resized cells, but
``repair_timing -setup`` reported no pass beyond its first in about 25
minutes on 1,146 endpoints. A stack read there stood in FastRoute's maze
route (``mazeRouteMSMDOrder3D``), called from the resizer's parasitics
update (``updateDirtyRoutes``): with the global route as the source of
parasitics, every move of the resizer routes the changed nets again, and
on the top's crowded horizontal layers each such route is a maze route.
Trial top-L's setup repair at this stage had stalled the same way (round
10 record, section 5). The run was stopped, and commit ``bc6a032`` leaves
setup repair to the tree stage, where it runs on the placement estimate,
and keeps slew and hold repair after the first route.

Top-N then ran the global route stage again from its tree database. Its
first route took 56.9 minutes with the same figures, and the slew repair
14.5 minutes. The hold repair found 11,628 endpoints within its margin
of 25 ps (worst -44.2 ps, TNS -1,915 ps). A stack read 7 minutes into it
stood in the same maze routes, called from the hold repair's pass, and
after 64 minutes it had reported no pass beyond its first. The run was
stopped there, at the end of the round, and top-N has no global route
database.

Trial top-N15 ran the same stage at an adjustment of 0.15. Its first
route took 39.8 minutes, and its slew repair 5.5 minutes (82 violations,
111 buffers), against 14.5 minutes (209 violations, 303 buffers) at
0.25. Its hold repair found 12,020 endpoints within the margin (worst
-10.3 ps, TNS -57 ps) and had reported no pass beyond its first after 11
minutes, when it too was stopped.

=================================  ==================  ==================
Global route stage, top-N's tree   top-N, 0.25         top-N15, 0.15
=================================  ==================  ==================
First route                        51.2 and 56.9 min   39.8 min
Setup, hold after it               -75.8 ps, -44.2 ps  -78.6 ps, -10.3 ps
Wire length                        2.79 m              2.60 m
Slew repair                        14.5 min            5.5 min
Hold repair                        no pass in 64 min   no pass in 11 min
=================================  ==================  ==================

The trunk could be read only on the first route's estimate, which takes
each layer's resistance as routed. On it the strip tap's clock arrived at
370.9 ps in top-N, where top-G15, with top-M's trunk of default wire every
90 um, read 444.6 ps at the same tap; both are routes by resistance, at
0.25 and 0.15. An estimate from top-N15's saved guides, read into a new
session, gave trunk stages of 21 to 39 ps, no more than the buffers' own
delay, so its wires had no resistance there and it was set aside.


6. Review of the clock distribution
===================================

The changed clock plan had an independent review, recorded in the design
review (section 4, R21 to R28). Its cases come from top-CT1's log, the
slice view's arcs and a timing probe of top-CT1's database at SS on the
placement estimate. The three that decide the next round are these:

- The slice's view gives 209.9 ps to its earliest flop and 305.7 ps to
  its latest, so the slice alone spends 95.8 ps of the 100 ps skew limit
  over both levels. The tree stage's report adds only the mean, 257.8 ps,
  to each slice pin, and reads 156.0 ps of skew where about 192.3 ps is
  present.
- With the slice's measured tree, every slice pin would need its clock by
  337 ps (289 ps for the latest flop) to meet 595 ps; it has it at about
  581 ps, and ``u_slice3``'s gate is 830 um of wire from the clock port.
- The port registers of each interface are not on one branch: 17 of the
  521 read-return registers lie more than 58.8 ps from the registers'
  mean on the estimate.

Top-CT1's log ends in a Tcl error after its last report, because its
script copy was edited while it ran to add the setting of top-CT2; its
figures are top-N's to the digit, and its database was only read.


7. CI
=====

``.ci/run`` on clean clones with an empty HOME passed on commit
``f24f809`` in 18 min 34 s and on ``33ac18f`` in 17 min 12 s, each with
the top's global route and a trial running beside it. The commits after
``33ac18f`` change only the run records and the README.


8. Still open
=============

- The top has not been routed in detail or signed off on slice-E13's
  views; top-S8 (round 9) stays its last sign-off, with ir, drc, slack,
  clocks and electrical open in ``signoff/pending``.
- The top's global route stage on main (commit ``bc6a032``) does not
  finish in useful time: its hold repair stalls in the global router's
  maze routes as the setup repair did (section 5), at 0.25 and at 0.15.
  A stage that routes once and repairs slew and hold on the detailed
  route's extraction, as the slice's ECO does, is the next attempt; it
  has not been tried.
- The clock distribution over both levels: R21 to R27 of the design
  review. Whether the trunk's wide rule shortens the routed trunk has not
  been measured, since no top database with it has been extracted.
- V1.S.2: the rule is in the top's route stage and was tried only on the
  slice (section 4); no top sign-off has judged it.
- The own checks over both levels, the power reports and the hand-off on
  slice-E13, the slice's utilization (55.7% against 52%), repeatability
  across machines, and the release: no release run this round.
