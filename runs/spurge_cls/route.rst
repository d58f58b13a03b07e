=======================
Global route of the top
=======================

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

3. Open items
=============

* Global routing does not finish without overflow, so detailed routing,
  fill, the GDS of a routed database and the full sign-off run were not
  started. The next trial is to keep the pin repeaters out of the rows
  under the slices, for example by a hard blockage of a few um along the
  slice edge during repair, and to judge it by a two-iteration global
  route as above.
* The slices' abstracts block M1 to M6 over their whole outline. Routes
  that global routing pushes into them have no capacity at all.
* An early sign-off run on the first clock-tree database stopped in sdc,
  constrained and exceptions, because ``build/flow/cls_slice/cls_slice_typical.lib``
  does not exist. The configuration names only slow and fast views.
