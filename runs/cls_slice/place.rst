=====================================
cls_slice placement, first full size
=====================================

1. Run
======

The slice was built from the current RTL through
synthesis, scan replacement, floorplan, power grid and placement with
``make -C flow place-slice report-slice picture-slice abstract-slice``.
Clocks are ideal, since no clock tree is built yet. Timing is read at the slow
corner with the flow's SDC, first with placement parasitics and then with
those of a global route.

.. image:: place.png
   :width: 500

Macros are dark grey, scan flops blue, clock gates red, buffers and inverters
green, taps grey and other logic yellow. The staging pair sits in the south
corners, the pointer banks on the west and east edges and the two bitmaps on
the north edge with their pins facing the channel between them.

2. Results
==========

The size of the placed slice is given in the table below.

==========================  =================
Figure                      Value
==========================  =================
Outline (die)               174.10 x 170.91 um
Standard cells              42,421
Scan flops (SDFHx1)         7,895
Flops behind a clock gate   7,890
Clock gates (ICGx1)         96
Buffers, inverters          4,014, 4,394
Taps                        3,167
Macros                      6
Design area                 15,129 um2
Utilization                 52%
LVT share, SLVT share       4.3%, 0%
Scan chains                 15 of 494, 1 of 485
==========================  =================

Timing of the placed slice is given in the table below. Hold is read at the
fast corner with ideal clocks and no hold repair.

===================================  ==========  ==========
Slow corner                          func        shift
===================================  ==========  ==========
Setup WNS, placement parasitics      +50.5 ps    +3671 ps
Setup TNS, placement parasitics      0           0
Setup WNS, global-route parasitics   +18.2 ps    not read
Hold WNS (fast corner)               +5.2 ps     +22.5 ps
Global-route overflow                0           0
===================================  ==========  ==========

The run time of each stage on 8 threads is given in the table below.
Synthesis through global placement, which CI runs on every landing, took
7.2 minutes.

==========  ========  ===========
Stage       Time      Peak memory
==========  ========  ===========
synth       53 s      0.4 GB
scan        2 s       0.2 GB
floorplan   1 s       0.2 GB
pdn         38 s      0.9 GB
place       340 s     2.0 GB
==========  ========  ===========

3. Worst paths
==============

With global-route parasitics the worst paths run inside the page loop, from
the freed-block register through the merge to the leaf and upper row buffers
(17 cells, two nets of fanout 37)::

  ^ u_page_loop.freed[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)         90.6
  ^ _47392_/Y (AND3x4_ASAP7_75t_L)             fanout 37        943.8
  ^ u_page_loop.g_buffer[0].upper[209]$_DFF_P_/D               1080.2
                                                  18.2   slack (MET)

With placement parasitics the worst path is the command grant into the output
stage (706 ps of input delay) at +50.5 ps.

4. Repair margin
================

An earlier run of the same flow, with repair stopping at zero slack, met
timing with placement parasitics (+22.0 ps) and missed it after a global route
because placement parasitics read about 60 ps too optimistic. Two families
failed: the return buffer's slot compare, whose select drives about 200 loads
through a chain of five buffers (130 ps each), and scan_en into the SE pins of
the request queue's data flops::

  u_return_buffer.g_entry[0].tag[6]$_DFF_P_/D    1105.4 1147.1  -41.7 (VIOLATED)
  u_request_queue.stage_data[205]$_DFF_P_/SE     1059.8 1089.2  -29.3 (VIOLATED)

Repair now aims 50 ps past zero. The effect on that run's own netlist is
given in the table below.

==========================  ===========  ==========
Global-route parasitics     Margin 0     Margin 50
==========================  ===========  ==========
Setup WNS                   -41.7 ps     -4.6 ps
Setup TNS                   -1,535 ps    -72 ps
==========================  ===========  ==========

The final run above, on a later RTL, meets with global-route parasitics.

5. Not checked
==============

- No clock tree is built, so the SRAM clock arrivals, skew and hold repair
  are open.
- In shift the flow's timer leaves the 12,133 endpoints behind clock gates
  unconstrained, because an ICG with SE held at 1 passes no edge in OpenSTA.
  Sign-off times them.
- Power-grid drop was not analysed.
- ``signoff run --early`` passed lock, placement, exceptions and constrained,
  and failed sdc only because the configuration lists no port budgets.
