==================
Routing of the top
==================

1. First pass
=============

Global routing of the first clock-tree database (``grt.tcl``, signals on
M2 to M7, clock on M4 to M7, 25% layer adjustment) ran its overflow
iterations at about two minutes each and was stopped after 9 of 30. A
session with two iterations on the same database gave the report below::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2968390       1296083           43.66%            66 /  3 / 397600
    M3             3719011       1106837           29.76%             3 / 40 / 176932
    M4             2850319        957562           33.59%            50 /  1 / 281066
    M5             2742325        475117           17.33%             2 / 12 / 59844
    M6             1871874        451159           24.10%            56 /  1 / 152876
    M7             1759825        229081           13.02%             4 /  8 / 17812
    Total         15911744       4515839           28.38%            181 / 65 / 1086130

With a 5% adjustment the total overflow was still 698,421, so the fault is
not the margin. The overflow is horizontal and lies in two bands, 95 to
105 um and 140 to 145 um above the die's south edge, over the middle of
the strip (x from 325 to 575 um). The second band is inside the slices'
outlines, where their abstracts block M1 to M6 and the capacity is zero.

The cell area of the placed strip between x = 325 and 575 um is given by
height in the table below.

==========  ===============  =========
Band (um)   Cell area (um2)  Density
==========  ===============  =========
0 to 10     1,037            41%
10 to 40    751              10%
40 to 100   182              1%
100 to 115  239              6%
115 to 125  1,041            42%
==========  ===============  =========

The slices' south-edge pins (1,771 on each) pull the strip buses'
multiplexers and repeaters into the top 10 um of the strip, and the port
registers sit in their bands along the south edge. The middle of the
strip is nearly empty, so the buses run in the rows under the slices and
spill into the slices' outlines.

2. Spreading the bus logic
==========================

``place.tcl`` now holds the 25 um band under the slices to 20% density
with a partial blockage during global placement. With the blockage still
in place, the detailed placer ran for over 15 minutes without finishing
and was stopped, so the blockage is removed once global placement is done.

The same two-iteration session on the new clock-tree database gave the
report below::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2968472       1227574           41.35%            12 /  1 / 162032
    M3             3719011        935333           25.15%             2 / 10 / 23370
    M4             2850319        969677           34.02%            12 /  2 / 117923
    M5             2742325        448267           16.35%             1 /  7 / 4890
    M6             1871874        522267           27.90%             9 /  1 / 35290
    M7             1759825        156118            8.87%             1 /  5 / 406
    Total         15911826       4259236           26.77%            37 / 26 / 343911

The figures before and after are compared in the table below.

===============================  =========  =========
Figure                           Before     After
===============================  =========  =========
Density, 115 to 125 um band      42%        26%
Total overflow, two iterations   1,086,130  343,911
Worst tile overflow, horizontal  66         12
===============================  =========  =========

The overflow that is left lies between 120 and 140 um, at the slices'
south edge and inside their outlines. Of the 26,169 buffers and inverters
of the database, 8,360 stand in the 7.4 um under the slices, beside their
7,084 pins. A trial with the blockage kept through ``repair_design`` (on a
scratch copy of the scripts) left the same 8,343 buffers there after scan,
because repair places repeaters along the wire and not by density.

3. Pin band, spread placement and directory
===========================================

Three runs on the flow of commit ``e76516f`` were judged by the same
two-iteration global route, on the views of the placed slice. Each change
followed from the congestion map of the run before it.

=====  ==================================================  ==============
Run    Change                                              Overflow
=====  ==================================================  ==============
G1     rows removed 8 um under the slices, strip gates     264,572
       split (24 sinks a copy)
G2     placement density 0.30 with routability passes,     91,094
       in place of 0.55
G3     rows removed 12 um under the slices, directory      15,948
       moved from under the slices to the strip's south
       side
=====  ==================================================  ==============

After G1 the overflow was horizontal and lay between 80 um and the slices'
edge at 127.7 um, for x from 100 to 525 um, and some of it inside the
slices' outlines, where the abstracts leave no horizontal track. The strip's
cells fill about 6% of it, and at a density of 0.55 they gathered under the
slices' pins, so the buses ran along the top rows. In G2 the cells spread
down the strip, and what was left formed a column on both sides of the
directory (x from 350 to 375 um, y from 60 to 120 um), which blocks M1 to M4
where the buses of all four slices meet. G3 moved it to the south half,
which carries few wires, and widened the band under the slices.

The per-layer figures of G3 are given below::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3017377       1223272           40.54%             9 /  1 / 6479
    M3             3737957        966898           25.87%             1 /  7 / 1799
    M4             2862797        964189           33.68%            11 /  1 / 5921
    M5             2753516        477301           17.33%             1 /  5 / 366
    M6             1875688        519876           27.72%             5 /  0 / 1337
    M7             1760456        141359            8.03%             1 /  2 / 46
    Total         16007791       4292895           26.82%            28 / 16 / 15948

The overflow of G3 over the die, in 5 um tiles, is drawn below by
``scripts/congestion_map.py`` from the router's congestion report (white for
none, blue to red up to 712 in one tile).

.. image:: congestion_g3.png
   :width: 100%

What remains lies under the west slices (x from 125 to 250 um) at the edge
and at y = 90 um. The spread placement costs timing: after the tree, G2 gave
a setup WNS of -344.8 ps against -311.8 ps for G1.

4. Deciding run
===============

The deciding run (top-R) uses the views of the routed slice from before its
ECO stage (run slice-F2), copied aside so that the slice's ECO could run at
the same time, and the scripts of commits ``e76516f`` and ``457671f``. The
netlist is the top's synthesis on RTL ``76ec1f6``. The
stages ran on 8 threads. Their figures are given in the table below (slow
corner for setup, both corners for hold).

===========  ===============================  ==========  ===========  ========
Stage        Result                           Setup WNS   Setup TNS    Hold
===========  ===============================  ==========  ===========  ========
cts          354 strip gate copies, 4,046     -341.3 ps   -227.1 ns    +7.7 ps
             hold buffers
grt          overflow 0 after 11 extra        -490.9 ps   -763.8 ns    -27.9 ps
             iterations (13 min)
grt repair   161 hold buffers                 -495.6 ps   -745.8 ns    -2.3 ps
route        0 violations after 8 passes      \-          \-           \-
             (65.7 min, 24.5 GB peak)
final        extracted                        -548.0 ps   -736.5 ns    -22.0 ps
===========  ===============================  ==========  ===========  ========

The detailed route's violations after each pass were::

    20649  4502  3046  179  8  1  1  0

Setup repair after global routing was stopped after more than 20 minutes in
its first pass over 3,491 failing endpoints, and the stage now repairs hold
only. The worst paths end at the clock-gate enables of the command and
response ports, whose enables come from ``mcmd_ready`` and ``rsp_ready`` and
whose budgets count from the port registers' mean clock arrival. Splitting
the strip's gates brought each gate's clock closer to its registers, but the
enable now fans out to many copies along the port band, which took the
worst slack at the tree from -156.7 ps to -311.8 ps. No resizing mends these
paths. The fix belongs to the ports' structure (an enable registered a cycle
earlier, or a hold multiplexer in place of the gate on those registers).

Clock insertion over both levels is 1,018 ps and skew 225 ps at the slow
corner (``report_two_levels`` in the final stage, with the slice's own
258.6 ps from its view), against 595 ps and 100 ps.

5. Open items
=============

* Setup misses by 548 ps and hold by 22 ps after extraction; the causes are
  above.
* The top was built on the slice's views from before its ECO stage, while
  its GDS and sign-off run use the slice after the ECO. The slice's pins and
  outline did not change.
* The slices' abstracts block M1 to M6 over their whole outline. Routes
  that global routing pushes into them have no capacity at all.
