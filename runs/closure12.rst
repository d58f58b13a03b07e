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
                                                                                       ``aa3c685``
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
route's estimate and routes the changed nets once.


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
