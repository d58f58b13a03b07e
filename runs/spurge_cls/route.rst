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

2. Fix
======

``place.tcl`` now holds the 25 um band under the slices to 20% density
with a partial blockage, so that the bus logic spreads down the strip and
reaches the slice pins on the vertical layers.
