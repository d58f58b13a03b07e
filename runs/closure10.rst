====================================
Closure by violation class, round 10
====================================

1. Runs
=======

This round built both levels again from an empty build folder, judged the
slice again, and built the top with the new clock tree of round 9, strong
drivers for the shared gate enables and a global route stage that repairs
setup and hold after its last repair of slew. The machine was replaced
twice during the round, each time with an empty build folder: the first
replacement cut top-AB off in its global route, and on the next machine
the slice's ECO did not route to the end (slice-E11), so the top was
tried on the routed slice's views instead (trial top-L). The runs are
listed in the table below. Flow stages ran on 8 threads, trial slice-RA
on 2 and the sign-off run on 6 jobs.

=========  ==========  ============================================================  ===========
Run        Level       What ran                                                      Commit
=========  ==========  ============================================================  ===========
slice-E10  cls_slice   synthesis to GDS and the timing views, from an empty build    ``50bffc2``
                       folder
slice-S16  cls_slice   sign-off of slice-E10, recording its figures                  ``e6c2612``
slice-RA   cls_slice   trial of the incremental route by resistance on the tree      ``9e84cf9``
                       database of slice-E10
top-AB     spurge_cls  synthesis to the global route on slice-E10's views, cut off   ``e6c2612``
                       in the global route when the machine was replaced
slice-E11  cls_slice   synthesis to the ECO again, from an empty build folder on     ``e6c2612``
                       the next machine; the ECO's retry of its global route         and
                       (commit ``545ebe6``) was stopped in its detailed route        ``545ebe6``
top-L      spurge_cls  trial of main's top flow from synthesis to the global route   ``e6c2612``
                       on views of slice-E11's routed database, stopped in its
                       setup repair
=========  ==========  ============================================================  ===========

The slice's flow is the same at all three commits; only the top's tree and
global route stages changed between them.


2. The slice built again
========================

Slice-E10 ran main's slice flow in an empty folder. Its stages took 72 s
(synthesis), 573 s (placement), 153 s (tree), 254 s (global route),
39.3 minutes (detailed route, 20.5 GB at its peak), 46.7 minutes (ECO,
23.2 GB) and 186 s (final stage). The final stage read setup +13.4 ps and
hold +1.8 ps, as slice-E9 did, and sign-off run slice-S16 gave::

  SIGNOFF PASS cls_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its check lines are in ``cls_slice/signoff_slice-S16.txt``. They are the
lines of slice-S14 in another order, and ``--record`` left
``signoff.csv`` as it was: every figure of slice-S16 equals slice-S14's
(cell area 7,323.15 um2, utilization 56.5%, power 34.34 mW, 0 router
markers). Top-AB started on these views; section 4 gives the slice that
the top of this round was built on in the end.


3. The global route's incremental route by resistance
=====================================================

The top's global route stage routed every net a second time, whole and by
resistance, after its repair of slew and hold, because in trial top-Z of
round 8 the incremental route put the repaired nets on the low layers
(-247.6 ps after it, -91.1 ps after the whole route). That second route
took about 47 minutes. ``global_route`` sets its choice of assignment by
resistance afresh at each call, and the incremental route had been called
without ``-resistance_aware``.

Trial slice-RA read whether the incremental route with the flag keeps up
with a whole route. On slice-E10's tree database it routed by resistance,
then ran ``repair_design`` with margins of 60% and a wire limit of 40 um,
so that many nets changed (1,791 long wires, 4,969 buffers in 2,715 nets,
748 cells resized), and then routed in three ways:

======================================================  ===========  ============
After the repair, SS, global route estimate             Setup        Setup TNS
======================================================  ===========  ============
First route by resistance, before the repair            -21.4 ps     -621 ps
B: incremental route with ``-resistance_aware``         -91.2 ps     -21,424 ps
C: incremental route without it                         -90.6 ps     -20,655 ps
D: incremental route, then a whole route by resistance  -114.1 ps    -24,580 ps
======================================================  ===========  ============

The whole route was the worst of the three. The slice routes its signals
on M2 to M6 only, so B and C differ little there, and the trial does not
show what the flag does on the top's long nets. The top's stage (commit
``e6c2612``) now routes the repaired nets incrementally with the flag and
leaves out the whole second route, and it repairs setup and then hold
after the slew repair, each followed by an incremental route with the
flag.


4. The slice on the next machine
================================

Slice-E11 ran the same flow as slice-E10 (commit ``e6c2612``, 8 threads)
from an empty folder on the machine that replaced slice-E10's. Its stages
took 113 s (synthesis), 956 s (placement, with CI beside it), 195 s
(tree), 356 s (global route) and 36.5 minutes (detailed route, 20.2 GB).
Its slice came out otherwise than slice-E10's, although slice-E10 had
repeated slice-E9 figure for figure: where slice-E9's ECO inserted 4,595
hold buffers, slice-E11's read hold -14.8 ps before repair (4,662
endpoints under the repair's margin of 20 ps), setup -11.3 ps before and +20.3 ps after its setup repair, and
inserted 5,365 hold buffers (5,373 cells added, 10,393 nets changed). The
first stage that differs was not found: the logs of slice-E10 went with
its machine.

The ECO's global route at an adjustment of 0.25 then stopped with 597
overflows in 2.9 million tracks (GRT-0116: M5 261, M3 175, M4 67, M2 49,
M6 45), asking for a lower adjustment, and the slice could not be built.
Its congestion report places all 318 congested routing cells within 6 um
of the slice's south edge, where the input pins are, on nets of
``in_data`` (1,383 mentions), ``in_base`` (123) and unnamed buffer nets.
That points at the input ports' hold buffers, packed into the rows along
the pins; the buffers there were not counted.

Commit ``545ebe6`` routes globally once more at 0.15 when the route at
0.25 stops, allowing what overflow remains to the detailed route. The
route at 0.15 ended with no overflow (usage 23.6%), but the detailed route
after it converges slowly, one thread busy in the crowded rows, each pass
taking 5 to 20 minutes:

=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Pass       0      2      4      6      8      10     12     13     14     15
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Markers    27543  7706   3075   2579   2388   1583   1009   962    833    831
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Passes 14 and 15 took 20 and 16 minutes and left 833 and 831 markers, so
the run was stopped in pass 16, 2 h 58 min after the ECO began. Of
the 831, 343 were end-of-line keep-outs, 260 shorts, 91 spacing, 77
end-of-line and 60 cut spacing, on every layer from M2 to M6, 283 of
them on M3.

The retry lets the stage go on, but it does not remove the cause: the
input ports' hold buffers need room beside the pins, or fewer buffers.
The slice of main therefore has no database built on this machine, and
the sign-off of slice-E10 (slice-S16) stays the slice's last.


5. Trial top-L: the top's stages on the routed slice's views
============================================================

With no final views of the slice on this machine, trial top-L ran main's
top flow (commit ``e6c2612``, 8 threads) from synthesis in a folder of
its own, on views that the slice's abstract stage wrote from slice-E11's
routed database, before its ECO. Those views are not the signed-off
slice's: the grant inputs of the routed slice still carry the paths that
the ECO repairs, so the slice pins' figures below are not the top's. The
trial reads what the new tree, the shared enable drivers and the new
global route stage do to the top's own paths.

Its stages took 77 s (synthesis), 14 s (floorplan), 342 s (grid), 698 s
(placement), 96 s (scan) and 657 s (tree; the slice's ECO ran beside
it). The tree stage split 98 strip gates into 761 copies and upsized 84
shared enable drivers, and read setup -139.8 ps (TNS -63,708 ps) and hold
+2.6 ps. Its first global route by resistance took 58 minutes and ended
with no overflow (wire 2.78 m), reading setup -110.1 ps (TNS -33,536 ps)
and hold -11.3 ps. The worst path ends at ``u_slice2/cmd_grant``, whose
view asks 713.5 ps of setup; the next, at -102.3 ps, end at the enables of
the request port's gate copies (``u_request_gate.u_icg_split23`` to
``split31``, ICGx8DC), the top's own. ``repair_design`` then found 179
slew violations, resized 47 cells and inserted 264 buffers in 176 nets.

The incremental route of the repaired nets by resistance
(``global_route -end_incremental -resistance_aware``) then ran on one
thread for about 80 minutes, longer than the whole first route: a stack
read at 75 minutes stood in FastRoute's three-dimensional maze route of
the changed nets (``updateDirtyRoutes``, ``mazeRouteMSMDOrder3D``). After
it setup read -192.6 ps (TNS -49,588 ps at the start of the setup
repair, 1,788 endpoints), worse than the -110.1 ps before the slew
repair. The worst path runs from ``u_return_bus.ret_data[502]`` across the
strip into ``u_slice0/ret_data[502]``: 720 ps from the register's output
to the slice pin through an inverter and eight repeaters (BUFx6f and
BUFx3), where the stages after nets of 36 and 30 fF take 139 and 116 ps;
the slice pin's view asks 151.3 ps of setup. The setup repair had
reported no pass beyond its start after 13 minutes, and the trial was
stopped then, so the stage's setup and hold repair and its last
incremental route were not read.

The trial does not support the premise of commit ``e6c2612``: at the top,
the incremental route by resistance took longer than the whole route it
replaced (about 47 minutes in round 9), and left setup worse than before
the repair, as trial top-Z's incremental route without the flag did in
round 8 (-247.6 ps). Trial slice-RA could not show this on the slice's
short nets.


6. The cause of the V1.S.2 markers
==================================

Every sign-off run of the top since top-S3 found one or two markers of
V1.S.2 in the top's own routing, each time in other places. The kit's
deck (``asap7.lydrc`` of the platform) asks 18 nm between V1 cuts that
face each other along an M2 track or across parallel tracks (V1.S.1),
27 nm between cuts on parallel tracks that are not aligned, and, corner
to corner, 23 nm between two cuts that both have a 5 nm M2 end-cap
(V1.S.2), 30 nm without end-caps (V1.S.3) and 27 nm with one (V1.S.4).
The router reads the kit's technology LEF, which gives V1 only
``SPACING 0.018``: the router does not know the corner rules, and leaves
two cuts on neighbouring M2 tracks, offset along them by less than about
14 nm, where the deck wants 23 nm from corner to corner. Sign-off's DRC
reads sample windows of the top, so the count varies from run to run and
is not the count of the whole layout.

No fix was tried in this round. A fix gives the router the rule, for
example as a corner spacing of V1 cuts in a run-time copy of the
technology LEF or on the database's V1 layer before the detailed route,
and needs a trial at the slice first, since a wider cut spacing can also
take pin access from the cells' M1 pins.


7. The top's VDD drop
=====================

Sign-off reads the top's VDD drop at 2.25% (15.7 mV) against 1.9%, at
``u_slice3`` (651.8, 213.4), in top-S6 and top-S8 alike. The IR maps of
the top (``spurge_cls/ir_VDD.png``) show the four slices as single points
at their centres, the hottest two at slices 0 and 3: the top's solution
draws each slice's current at one node, where the slice's own grid takes
it in over all its M6 pins. The top's grid was not changed in this round
and no trial was made.


8. CI
=====

``.ci/run`` on a clean clone of commit ``e6c2612``, with an empty HOME,
passed in 1,423 s (23 min 43 s) on this round's last machine, with
slice-E11's synthesis and placement on 8 threads beside it for its whole
run. On a clone of ``545ebe6``, with the slice's ECO and trial top-L
beside it (each mostly on one thread by then), it passed in 1,729 s
(28 min 49 s), and again in 1,754 s (29 min 14 s) with only trial top-L
beside it on one thread. All three are over the aim of about 17 minutes;
the same CI took 9 min 54 s with nothing beside it on an earlier machine
(commit ``58f2519``). This machine is slower: the top's mutant check
alone took 849 s of the last run.


9. Still open
=============

- The top is not signed off, and this round made no sign-off run of it:
  top-S8 (round 9) stays its last, with ir, drc, slack, clocks and
  electrical open in ``signoff/pending``.
- The top's flow of commit ``e6c2612`` has not been routed in detail. In
  trial top-L, on views of the routed slice, the first global route read
  -110.1 ps (the request port's gate enables -102.3 ps); the incremental
  route by resistance after the slew repair took about 80 minutes and
  left -192.6 ps on a long wire across the strip into slice 0. The stage
  needs another way to route its repaired nets.
- The slice's flow does not build on this round's last machine: its ECO
  packs the input ports' hold buffers along the pins, and its detailed
  route did not converge. The retry at a lower adjustment lets the global
  route pass but does not remove the cause.
- The flow did not repeat across machines at a fixed thread count; the
  first stage that differs was not found.
- V1.S.2: the cause is traced, no fix was tried.
- The top's VDD drop (2.25% against 1.9%) and the slice's utilization
  (56.5% against 52%) are as in round 9.
- No release run was made; release 1.2 stays the release.
