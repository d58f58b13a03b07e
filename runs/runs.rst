===============
Spurge-CLS runs
===============

1. Table of runs
================

Every run that decided something is listed in the table below. Slack is in
ps at the slow corner in func mode unless the stage says otherwise. Hold is at
the fast corner. Area is the placed standard-cell area in um2, macros left
out. A dash means the stage does not give the figure.

==========  ===========  ==========  =======  ===========  =======  ==========  ======  ======  ========================
Run         Level        Stage       WNS      TNS          Hold     Overflow    DRC     Area    Record
==========  ===========  ==========  =======  ===========  =======  ==========  ======  ======  ========================
slice-P1    cls_slice    placement   +54.5    0            \-       \-          \-      5,679   ``cls_slice/place.rst``
slice-C     cls_slice    cts         -37.5    -200.7       +2.6     \-          \-      \-      ``cls_slice/cts.rst``
slice-G     cls_slice    grt         -30.4    -283.5       -1.6     0           \-      \-      ``cls_slice/route.rst``
slice-R     cls_slice    drt         \-       \-           \-       \-          2,510   \-      ``cls_slice/route.rst``
top-A       spurge_cls   placement   -61.8    -63.8        \-       \-          \-      \-      ``spurge_cls/place.rst``
top-B       spurge_cls   placement   +4.0     0            \-       \-          \-      \-      ``spurge_cls/place.rst``
top-C       spurge_cls   placement   +0.6     0            \-       \-          \-      \-      ``spurge_cls/place.rst``
top-D       spurge_cls   placement   +0.6     0            +0.6     \-          \-      5,608   ``spurge_cls/place.rst``
top-E       spurge_cls   cts         -163.4   -88,900      +7.0     1,086,130   \-      \-      ``spurge_cls/cts.rst``
top-F       spurge_cls   cts         -156.7   -73,200      +8.2     343,911     \-      \-      ``spurge_cls/route.rst``
slice-D     cls_slice    cts         +2.3     0            +5.1     \-          \-      \-      ``cls_slice/cts.rst``
slice-G2    cls_slice    grt         -13.9    -99.4        -4.5     0           \-      \-      ``cls_slice/route.rst``
slice-R2    cls_slice    drt         \-       \-           \-       \-          0       \-      ``cls_slice/route.rst``
slice-F2    cls_slice    final       -11.6    -81.7        -5.7     \-          \-      \-      ``cls_slice/route.rst``
slice-E1    cls_slice    eco         -24.8    -356.4       -2.5     \-          0       \-      ``cls_slice/route.rst``
slice-E2    cls_slice    sign-off    -31.8    -455         -42.2    \-          0       6,750   ``signoff.rst``
top-G1      spurge_cls   grt trial   -311.8   \-           \-       264,572     \-      \-      ``spurge_cls/route.rst``
top-G2      spurge_cls   grt trial   -344.8   \-           \-       91,094      \-      \-      ``spurge_cls/route.rst``
top-G3      spurge_cls   grt trial   \-       \-           \-       15,948      \-      \-      ``spurge_cls/route.rst``
top-R       spurge_cls   final       -548.0   -736,500     -22.0    0           0       \-      ``spurge_cls/route.rst``
slice-E3    cls_slice    eco         -35.0    \-           -46.9    \-          2,122   \-      ``closure.rst``
slice-S3    cls_slice    sign-off    -31.8    -455         -42.2    \-          0       6,750   ``signoff.rst``
top-T       spurge_cls   final       -916.1   -1,344,700   -23.4    0           0       \-      ``closure.rst``
top-S2      spurge_cls   sign-off    -916.1   -1,331,000   -7.9     \-          0       \-      ``signoff.rst``
slice-E4    cls_slice    final       -27.5    -386.5       -46.1    0           0       6,750   ``closure2.rst``
slice-S5    cls_slice    sign-off    -31.8    -455         -42.2    \-          0       6,750   ``closure2.rst``
top-U       spurge_cls   grt trial   -494.6   -309,062     -82.6    0           \-      \-      ``closure2.rst``
top-V       spurge_cls   final       -619.3   -241,811     -66.3    0           0       \-      ``closure2.rst``
top-S3      spurge_cls   sign-off    -619.3   -287,200     -59.9    \-          2       \-      ``closure2.rst``
slice-S6    cls_slice    release     -31.8    -455         -42.2    \-          0       6,750   ``closure3.rst``
top-E1      spurge_cls   eco trial   -651.4   -316,571     -85.4    0           0       \-      ``closure3.rst``
top-E2      spurge_cls   eco trial   \-       \-           \-       \-          3.85M   \-      ``closure3.rst``
top-E3      spurge_cls   eco trial   \-       \-           \-       \-          2.32M   \-      ``closure3.rst``
top-E4      spurge_cls   eco trial   \-       \-           \-       \-          0.56M   \-      ``closure3.rst``
slice-E5    cls_slice    final       -21.5    -288.3       -68.4    0           0       6,750   ``closure4.rst``
slice-S7    cls_slice    sign-off    -24.9    -375         -64.6    \-          0       6,750   ``closure4.rst``
slice-E6    cls_slice    final       -51.7    -3,160.0     -53.2    0           0       6,828   ``closure4.rst``
slice-S8    cls_slice    sign-off    -22.3    -407         -60.8    \-          0       6,828   ``closure4.rst``
slice-E7    cls_slice    final       -6.7     -20.5        -5.3     0           0       6,851   ``closure4.rst``
slice-S9    cls_slice    sign-off    -6.7     -20.5        -9.0     \-          2       6,851   ``closure4.rst``
slice-S10   cls_slice    sign-off    -6.7     -20.5        -9.0     \-          2       6,851   ``closure5.rst``
slice-S11   cls_slice    release     -6.7     -20.5        -9.0     \-          2       6,851   ``closure5.rst``
top-W0      spurge_cls   cts         -317.4   -115,110     -116.7   \-          \-      \-      ``closure5.rst``
top-W       spurge_cls   final       -515.6   -261,137     -52.4    0           0       \-      ``closure5.rst``
top-S4      spurge_cls   sign-off    -515.6   -270,800     -52.4    \-          \-      \-      ``closure5.rst``
top-S5      spurge_cls   release     -515.6   -270,800     -52.4    \-          2       \-      ``closure5.rst``
slice-E8    cls_slice    final       -113.4   -50,309      +7.2     0           0       7,247   ``closure6.rst``
slice-S12   cls_slice    sign-off    -114.3   -50,890      +10.1    \-          0       7,247   ``closure6.rst``
top-X       spurge_cls   cts         -344.0   -68,331      +7.1     \-          \-      \-      ``closure6.rst``
slice-E9    cls_slice    final       +13.4    0            +1.8     0           0       7,323   ``closure7.rst``
slice-S13   cls_slice    sign-off    +7.6     0            -0.6     \-          0       7,323   ``closure7.rst``
slice-S14   cls_slice    sign-off    +7.9     0            +4.2     \-          0       7,323   ``closure7.rst``
slice-S15   cls_slice    release     +7.9     0            +4.2     \-          0       7,323   ``closure7.rst``
top-G1      spurge_cls   cts         -124.5   -75,857      -3.3     \-          \-      \-      ``closure7.rst``
top-G1      spurge_cls   grt         -370.7   -348,111     -6.2     0           \-      \-      ``closure7.rst``
top-Y       spurge_cls   cts         -112.6   -99,988      +1.3     \-          \-      \-      ``closure7.rst``
top-Y       spurge_cls   grt         -407.5   -467,948     -41.7    0           \-      \-      ``closure7.rst``
top-Y       spurge_cls   drt         \-       \-           \-       \-          0       \-      ``closure8.rst``
top-Y       spurge_cls   final       -457.7   -410,059     -30.5    \-          \-      \-      ``closure8.rst``
top-S6      spurge_cls   sign-off    -457.7   -307,600     -81.2    \-          1       11,277  ``closure8.rst``
top-S7      spurge_cls   release     -457.7   -307,600     -81.2    \-          1       11,277  ``closure8.rst``
top-Z       spurge_cls   grt trial   -91.9    -56,975      -1.6     0           \-      \-      ``closure8.rst``
top-Z       spurge_cls   grt repair  -247.6   -137,118     -79.8    0           \-      \-      ``closure8.rst``
top-Z       spurge_cls   grt whole   -91.1    -57,404      +0.6     0           \-      \-      ``closure8.rst``
top-AA      spurge_cls   grt         -201.9   -85,646      +0.8     0           \-      \-      ``closure9.rst``
top-AA      spurge_cls   drt         \-       \-           \-       \-          0       \-      ``closure9.rst``
top-AA      spurge_cls   final       -201.6   -91,364      -17.2    \-          \-      \-      ``closure9.rst``
top-S8      spurge_cls   sign-off    -201.6   -94,590      -14.3    \-          2       11,077  ``closure9.rst``
top-K       spurge_cls   cts trial   -74.3    -42,870      +5.1     \-          \-      \-      ``closure9.rst``
top-K       spurge_cls   grt trial   -44.5    -16,898      -35.5    0           \-      \-      ``closure9.rst``
slice-E10   cls_slice    final       +13.4    0            +1.8     0           0       7,323   ``closure10.rst``
slice-S16   cls_slice    sign-off    +7.9     0            +4.2     \-          0       7,323   ``closure10.rst``
slice-RA    cls_slice    grt trial   -91.2    -21,424      \-       \-          \-      \-      ``closure10.rst``
top-AB      spurge_cls   cts         -74.3    -49,854      +5.1     \-          \-      \-      ``closure10.rst``
slice-E11   cls_slice    eco         \-       \-           \-       0           831     \-      ``closure10.rst``
top-L       spurge_cls   cts trial   -139.8   -63,708      +2.6     \-          \-      \-      ``closure10.rst``
top-L       spurge_cls   grt trial   -110.1   -33,536      -11.3    0           \-      \-      ``closure10.rst``
slice-CT20  cls_slice    cts trial   +19.9    0            +4.9     \-          \-      \-      ``closure11.rst``
slice-CT40  cls_slice    cts trial   +20.5    0            +7.1     \-          \-      \-      ``closure11.rst``
slice-SO    cls_slice    cts trial   +21.9    0            +9.0     \-          \-      \-      ``closure11.rst``
top-SO      spurge_cls   cts trial   -145.3   -70,602      +5.9     \-          \-      \-      ``closure11.rst``
slice-E12   cls_slice    cts         +23.0    0            +8.0     \-          \-      \-      ``closure11.rst``
slice-E12   cls_slice    grt         -12.3    -98.7        +5.7     0           \-      \-      ``closure11.rst``
slice-E12   cls_slice    drt         \-       \-           \-       \-          0       \-      ``closure11.rst``
slice-E12   cls_slice    eco         -1.9     -2.1         +9.7     0           0       \-      ``closure11.rst``
slice-E12   cls_slice    final       +0.8     0            +9.1     \-          \-      \-      ``closure11.rst``
slice-S17   cls_slice    sign-off    -5.0     -10.5        +11.2    \-          0       7,073   ``closure11.rst``
slice-E13   cls_slice    eco         +18.7    0            +8.1     0           0       \-      ``closure11.rst``
slice-E13   cls_slice    final       +23.1    0            +6.3     \-          \-      \-      ``closure11.rst``
slice-S18   cls_slice    sign-off    +16.1    0            +10.1    \-          0       7,074   ``closure11.rst``
top-M       spurge_cls   cts         -88.4    -58,017      +5.8     \-          \-      \-      ``closure11.rst``
top-CT1     spurge_cls   cts trial   -83.6    -39,665      +6.8     \-          \-      \-      ``closure12.rst``
top-CT2     spurge_cls   cts trial   -81.3    -44,837      +3.2     \-          \-      \-      ``closure12.rst``
top-CT3     spurge_cls   cts trial   -76.5    -53,597      +1.4     \-          \-      \-      ``closure12.rst``
top-GC      spurge_cls   grt trial   -2411.1  -760,750     -262.1   200,218     \-      \-      ``closure12.rst``
top-G15     spurge_cls   grt trial   -100.8   -64,657      -0.8     0           \-      \-      ``closure12.rst``
slice-V1    cls_slice    drt trial   \-       \-           \-       \-          0       \-      ``closure12.rst``
top-N       spurge_cls   cts         -83.6    -39,665      +6.8     \-          \-      \-      ``closure12.rst``
top-N       spurge_cls   grt         -75.8    -32,885      -44.2    0           \-      \-      ``closure12.rst``
top-N15     spurge_cls   grt trial   -78.6    -45,835      -10.3    0           \-      \-      ``closure12.rst``
slice-E14   cls_slice    placement   +59.5    0            \-       \-          \-      \-      ``closure13.rst``
slice-E14   cls_slice    cts         +19.0    0            +7.6     \-          \-      \-      ``closure13.rst``
slice-E14   cls_slice    grt         +3.7     0            +5.3     0           \-      \-      ``closure13.rst``
slice-E14   cls_slice    drt         \-       \-           \-       \-          0       \-      ``closure13.rst``
slice-E14   cls_slice    eco         +1.7     0            +7.5     \-          0       \-      ``closure13.rst``
slice-E14   cls_slice    final       +1.7     0            +7.5     \-          \-      \-      ``closure13.rst``
top-P       spurge_cls   cts trial   -173.6   -112,706     +8.7     \-          \-      \-      ``closure13.rst``
top-P       spurge_cls   grt trial   -116.5   -69,618      -39.3    0           \-      \-      ``closure13.rst``
slice-E15   cls_slice    placement   +54.6    0            \-       \-          \-      \-      ``closure14.rst``
slice-E15   cls_slice    cts         +18.4    0            +7.7     \-          \-      \-      ``closure14.rst``
slice-E15   cls_slice    grt         +1.9     0            +5.9     0           \-      \-      ``closure14.rst``
slice-E15   cls_slice    drt         \-       \-           \-       \-          0       \-      ``closure14.rst``
slice-E15   cls_slice    eco         +22.4    0            +10.4    \-          0       \-      ``closure14.rst``
slice-E15   cls_slice    final       +22.4    0            +10.4    \-          \-      \-      ``closure14.rst``
slice-E16   cls_slice    cts         +20.3    0            +7.1     \-          \-      \-      ``closure15.rst``
slice-E16   cls_slice    grt         +6.5     0            +5.3     0           \-      \-      ``closure15.rst``
slice-E17   cls_slice    placement   +50.5    0            \-       \-          \-      \-      ``closure15.rst``
slice-E17   cls_slice    cts         +16.2    0            +6.5     \-          \-      \-      ``closure15.rst``
slice-E17   cls_slice    grt         -18.2    -194.3       -13.4    0           \-      \-      ``closure15.rst``
slice-E17   cls_slice    drt         \-       \-           \-       \-          0       \-      ``closure15.rst``
slice-E17   cls_slice    eco         -13.6    -31.2        +9.9     \-          0       \-      ``closure15.rst``
slice-E17   cls_slice    final       +5.8     0            +2.9     \-          \-      \-      ``closure15.rst``
slice-S21   cls_slice    sign-off    +2.1     0            +4.9     \-          0       7,127   ``closure15.rst``
top-Q       spurge_cls   placement   -30.5    \-           \-       \-          \-      \-      ``closure16.rst``
top-Q       spurge_cls   cts         -169.1   -133,009     +7.1     \-          \-      \-      ``closure16.rst``
top-Q       spurge_cls   grt         -125.0   -88,894      -13.7    0           \-      \-      ``closure16.rst``
slice-S22   cls_slice    sign-off    +2.1     0            +4.9     \-          0       7,127   ``closure16.rst``
top-QR2     spurge_cls   grt trial   -69.8    -994         -79.7    0           \-      \-      ``closure17.rst``
slice-E18   cls_slice    placement   +41.5    0            \-       \-          \-      \-      ``closure17.rst``
slice-E18   cls_slice    cts         +20.8    0            +7.9     \-          \-      \-      ``closure17.rst``
slice-E18   cls_slice    grt         -18.8    -559.2       -17.1    0           \-      \-      ``closure17.rst``
slice-E18   cls_slice    drt         \-       \-           \-       \-          0       \-      ``closure17.rst``
slice-E18   cls_slice    eco         -18.3    -64.6        +9.8     \-          0       \-      ``closure17.rst``
slice-E18   cls_slice    final       -18.3    -84.7        +9.8     \-          \-      \-      ``closure17.rst``
slice-S23   cls_slice    sign-off    -18.3    -91.6        +9.8     \-          0       7,398   ``closure17.rst``
top-AC      spurge_cls   placement   -75.3    -16,128      \-       \-          \-      \-      ``closure17.rst``
top-AC      spurge_cls   cts         -206.2   -150,753     +7.0     \-          \-      \-      ``closure17.rst``
slice-E19   cls_slice    final       +11.7    0            +9.8     \-          \-      \-      ``closure18.rst``
slice-S24   cls_slice    sign-off    +10.7    0            +9.8     \-          0       7,398   ``closure18.rst``
top-AC      spurge_cls   grt         -119.4   -88,187      -47.8    0           \-      \-      ``closure18.rst``
top-AD      spurge_cls   cts         -205.2   -146,186     +7.0     \-          \-      \-      ``closure18.rst``
top-AD      spurge_cls   grt         -154.6   -103,938     -50.8    0           \-      \-      ``closure18.rst``
top-AE      spurge_cls   placement   -5.2     -16,005      \-       \-          \-      \-      ``closure19.rst``
top-AE      spurge_cls   cts         -139.7   -146,634     -1.3     \-          \-      \-      ``closure19.rst``
slice-E20   cls_slice    grt         -18.8    -559.2       -17.1    0           \-      \-      ``closure19.rst``
slice-E20   cls_slice    eco         -18.3    -64.6        +9.8     \-          0       \-      ``closure19.rst``
slice-E20   cls_slice    final       +11.7    0            +9.8     \-          \-      \-      ``closure19.rst``
slice-E21   cls_slice    placement   +14.8    0            \-       \-          \-      7,366   ``closure20.rst``
slice-E21   cls_slice    cts         +2.8     0            +6.6     \-          \-      \-      ``closure20.rst``
slice-E21   cls_slice    grt         +1.3     0            -2.5     0           \-      \-      ``closure20.rst``
slice-E21   cls_slice    drt         -11.8    \-           -3.5     \-          0       \-      ``closure20.rst``
top-AF      spurge_cls   placement   +2.2     -16,000      \-       \-          \-      \-      ``closure20.rst``
top-AF      spurge_cls   cts         -226.8   -222,636     +8.9     \-          \-      \-      ``closure20.rst``
slice-E22   cls_slice    placement   +35.1    0            \-       \-          \-      7,555   ``closure21.rst``
slice-E22   cls_slice    cts         +3.5     0            +5.5     \-          \-      \-      ``closure21.rst``
slice-E22   cls_slice    grt         -14.8    -104.6       +4.0     0           \-      \-      ``closure21.rst``
slice-E22   cls_slice    drt         \-       \-           \-       \-          0       \-      ``closure21.rst``
top-AG      spurge_cls   placement   +1.7     \-           \-       \-          \-      \-      ``closure21.rst``
top-AG      spurge_cls   cts         -255.3   -369,719     +5.3     \-          \-      \-      ``closure21.rst``
==========  ===========  ==========  =======  ===========  =======  ==========  ======  ======  ========================

The top's placement hold figure uses ideal clocks. Slice design areas after
the tree and global route, macros included, were 15,852 and 15,902 um2. The
first slice route (slice-R) stopped with 2,510 violations after its third
pass; slice-R2 ended clean. Run slice-E1's database lost the router's patches
to extraction, which sign-off found (14,141 ``Min_Area`` markers), and
slice-E2 is the second ECO round, judged by the sign-off command. Trials
top-G1 to top-G3 are global routes cut off after two extra iterations, and
their slack is that after the tree. Run top-R is the deciding top run, on
views of slice-F2. The slack of the final stages is the flow's own, on its
own extraction.

Run slice-E3 is the ECO that repaired hold last. Its figures are those after
the first round's new route, and it was stopped in the second detailed route
at 2,122 violations (``closure.rst``, section 7). Run slice-S3 judged the
database of slice-E2 again, with the new top RTL and testbench. Run top-T is
the top of this round, built from synthesis on the views of slice-E2, and
top-S2 its sign-off run.

Run slice-E4 is the flow of slice-E2 run again from synthesis in an empty
build folder, and it repeated slice-E2's figures. Run top-U is a trial to
global route on views of the placed slice, whose slack is that after global
route, before repair. Top-V is the re-pipelined top on the views of
slice-E4, and top-S3 its sign-off run (round 2 record, ``closure2.rst``).

Run slice-S6 is the slice's release run on the database of slice-E4 at commit
``5004398``. Run top-E1 is the top's ECO stage on the routed database of
top-V. It routed the clock nets again with the signals and came out worse than
top-V, so its database was not used. Run top-E2 routed only the changed nets'
guides, but the detailed router routed every net again and was stopped at
30% of its first pass. Run top-E3 took the other nets' guides off first and
was stopped at 20% of that pass, with the same counts. Run top-E4 held no
global route in the session and was stopped at 10% of its first pass, again
with the same count (round 3 record, ``closure3.rst``).

Run slice-E5 is the slice built again from synthesis with the grid's 1 um
macro halo, and slice-S7 its sign-off run. Run slice-E6 adds the slot table
fix and the 20 um span limit on the gate copies, and slice-S8 is its
sign-off run (round 4 record, ``closure4.rst``). The final stage's setup of
slice-E6 (-51.7 ps) is the flow's own figure on ``rst_n`` into the gate
enables, and sign-off read -22.3 ps on the same path.
Run slice-E7 chooses the strong gate copies at the tree's stage instead of
in the ECO, and slice-S9 is its sign-off run.

Runs slice-S10 and slice-S11 are the plain and release runs on the database
of slice-E7 for release 1.1. Run top-W0 is the top built on the views of
slice-E7 and stopped at global route, whose figures are those after the
tree's repair. Top-W is the top of release 1.1, with the new scan chain
order, and top-S5 its release run. Its plain run top-S4 was stopped by the
kernel's out-of-memory killer after 49 minutes, and its figures are those it
had printed (round 5 record, ``closure5.rst``).

Run slice-E8 is the slice built again from synthesis with the registered
grant, and slice-S12 its sign-off run. Run top-X is the top built from
synthesis on the views of slice-E8. It was stopped in the repair of its
global route, and its figures are those after the tree's repair (round 6
record, ``closure6.rst``).

Run slice-E9 is the slice built again from synthesis with the keep bytes
derived, the grants' budget of 294 ps and ICGx3 gate copies, its ECO
repairing setup first, and its final stage swapping one clock leaf buffer to
its LVT flavor. Slice-S13 judged it before that swap, and slice-S14 after,
with ``SIGNOFF PASS``, as did its release run slice-S15. Top-G1 is a trial of the top's flow changes on
slice-E8's views, from placement to the global route, whose figures are
those after each stage's repair. Top-Y is the top from synthesis on
slice-E9's views, stopped in its detailed route (round 7 record,
``closure7.rst``).

Top-Y's detailed route and final stage ran in round 8; top-S6 is its
sign-off run and top-S7 its release run. The hold of top-Y's final stage is
the flow's own worst over its corners. Top-Z names three trials of the
global route by resistance on top-Y's tree database: the first route, the
same after the repair and its incremental route, and the repaired database
routed whole again (round 8 record, ``closure8.rst``).

Top-AA is the top routed from top-Y's tree database with the global route
stage of round 8, which routes by resistance before and after its repair;
top-S8 is its sign-off run. Its hold is -14.3 ps at FF and -17.2 ps at SS,
and the final stage's hold is the flow's own worst. Top-K names the trials
of a new clock tree on top-Y's scan database: the tree stage with its
repair, and the first global route by resistance without repair (round 9
record, ``closure9.rst``).

Slice-E10 is the slice built again from an empty folder on a new machine,
and slice-S16 its sign-off run, with every figure of slice-S14. Slice-RA
is a trial of the incremental global route by resistance on slice-E10's
tree database, after a repair that changed many nets; its row is the
incremental route with the flag. Top-AB is the top built on slice-E10's
views with the tree and global route stages of commit ``e6c2612``, cut off
in its global route when the machine was replaced. Slice-E11 is the same
slice flow on the next machine; its ECO's detailed route did not converge,
and its row gives the markers at the pass where it was stopped. Top-L is
a trial of main's top flow on views written from slice-E11's routed
database before its ECO; its global route row is the first route, before
repair (round 10 record, ``closure10.rst``).

Slice-CT20 and slice-CT40 are trials of the slice's tree stage on
slice-E11's placement with the gate clusters held within 20 and 40 um, and
slice-SO and top-SO trials of the tree stages with the scan chains ordered
by clock branch, on slice-E11's placement and top-L's scan database.
Slice-E12 is the slice built from its placement with that order and room
kept beside its pins, on the machine of slice-E11; slice-S17 is its
sign-off, and slice-E13 its ECO again with a setup margin of 35 ps, signed
off by slice-S18. Top-M is main's top flow on slice-E13's views (round 11
record, ``closure11.rst``).

Top-CT1 to top-CT3 are trials of the top's tree stage on top-M's scan
database with the trunk of commit ``fd7d87f``, the last two with other
settings of the tree builder. Top-GC and top-G15 are trials of the first
global route on top-M's tree database, by CUGR and by FastRoute at an
adjustment of 0.15; their rows are before repair. Slice-V1 is a trial of
the slice's detailed route with V1 cuts kept 23 nm apart. Top-N is main's
top flow from the tree stage on slice-E13's views, and top-N15 a trial of
its global route stage at an adjustment of 0.15; their global route rows
are the first route, before repair (round 12 record, ``closure12.rst``).

Slice-E14 is main's slice flow from an empty folder on the RTL of commit
``a782a5c``, the first slice built from synthesis on this machine, judged by
sign-off run slice-S19. Top-P
is a trial of the top's flow of commit ``731928b`` from an empty folder,
with no repair at the global route, on views of the placed slice of the
previous RTL; its global route row is its only route, and its slack
reflects views without the slice's tree (round 13 record,
``closure13.rst``).

Top-Q is main's top flow from synthesis on slice-E17's views, at commit
``01975a0``. Its placement row is after the stage's repair with ideal
clocks, and its global route row is the first route, before repair; the
stage was stopped in its hold repair (round 16 record, ``closure16.rst``).
Slice-S22 is slice-E17's sign-off again, with the bench and SRAM rates of
commit ``273ae7c``.

Top-QR2 is a trial of the global route stage's repairs and incremental
route from the first route of top-QR (top-Q's tree database), at commit
``501cabb``; its row is the estimate after the incremental route, read in
the same session (round 17 record, ``closure17.rst``, section 7).
Slice-E18 is main's slice flow from synthesis on the RTL of round 17, with
17 scan chains, at 8 threads, and slice-S23 its sign-off at commit
``36be108``. Top-AC is main's top flow from synthesis on slice-E18's views,
through its tree stage (commit ``830b43b``).

Slice-E19 is main's final stage at commit ``3d7ce3f``, with its threshold
swaps on the worst setup paths, run on slice-E18's ECO database, and
slice-S24 its sign-off at commit ``85ed474`` (round 18 record,
``closure18.rst``). Top-AC's global route row is its estimate after the
stage's repairs and incremental route, read in the same session; its
detailed route was stopped. Top-AD is main's top flow from synthesis at
commit ``85ed474`` on slice-E19's views, through its global route stage.

Top-AE is main's top flow from synthesis at commit ``2b1cccc`` on the
placed slice's views, through its tree stage. Its placement row is after
the stage's repair with ideal clocks, and its tree row's hold is the worst
of both corners. Slice-E20 is main's slice flow from an empty build folder
at commit ``2b1cccc``, which repeated slice-E18 and slice-E19 (round 19
record, ``closure19.rst``).

Slice-E21 is main's slice flow from synthesis at commit ``eac2286``, with the
five-entry return buffer and 20 scan chains, at 8 threads (round 20 record,
``closure20.rst``). Top-AF is main's top flow from synthesis at the same
commit on slice-E21's placed views, through its tree stage. Its placement
row is after the stage's repair with ideal clocks. Slice-E21's detailed
route row gives the ECO stage's reading of the routed database before its
repair; the ECO stage then stopped with a crash of the tool.

Slice-E22 is main's slice flow from synthesis at commit ``b74253a`` on an
empty build folder, with the drain-order queue of staged responses and 21
scan chains, at 8 threads (round 21 record, ``closure21.rst``).
