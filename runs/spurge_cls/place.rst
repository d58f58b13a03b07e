=================================
Top level placement with slices
=================================

1. Design state
===============

The top (``spurge_cls``) was synthesized by ORFS with its four ``cls_slice``
instances as hard macros and placed by ``flow/spurge_cls/floorplan.tcl``,
``pdn.tcl`` and ``place.tcl``. The slice views were written by the slice's
``abstract.tcl`` from the slice's placed database, before its clock tree, one
corner a session and without an input driver. The directory macro has a
typical view only. Every timing figure below rests on those views and on
ideal clocks, so all of them are estimates.

.. image:: place.png
   :width: 100%

The picture shows the slices (grey) along the north edge, the directory
(black) under the middle channel, registers in blue, logic in yellow and
buffers in green. The port registers form the bands along the south edge.

2. Floorplan
============

The outline follows from the slice's abstract and the strip height. The
figures of the run are given in the table below.

=============================  =====================  ==================================================
Quantity                       Value                  Source
=============================  =====================  ==================================================
Slice                          171.072 x 167.940 um   slice LEF
Channel between slices         9.936 um               10 um planned, on the 0.432 um macro grid
Strip height                   124.20 um              at least 120 um for the buses, 51% of M4 and M6
Outline                        737.100 x 294.840 um   2.5:1, set by the slice row and 11.35 um sides
Directory origin               (364.176, 77.760) um   under the channel between ``u_slice1`` and
                                                      ``u_slice2``, pins to the west
Bumps                          45 VDD, 45 VSS         50 um pitch, listed in ``bumps.toml``
=============================  =====================  ==================================================

3. Results
==========

The worst slacks after placement, with placement parasitics, are given in the
table below (ps).

=======  ======  =========  =========  ========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS
=======  ======  =========  =========  ========
func     slow        0.6        0.0       16.9
func     fast      242.7        0.0        0.6
shift    slow      398.1        0.0       41.2
shift    fast      778.8        0.0       14.3
=======  ======  =========  =========  ========

No slew, capacitance or fanout limit is broken, ``check_placement`` and
``check_setup`` are clean, and both supply nets pass ``check_power_grid``.

The top's own cells are counted in the table below, against the planned
15,000.

==================  =========  ======  ===========
Kind                Synthesis  Placed  Area (um2)
==================  =========  ======  ===========
Registers               6,289   6,289      1,835.1
Logic                  10,834  10,834      1,156.1
Buffers, inverters      6,177  24,627      2,616.3
Total                  23,300  41,750      5,607.5
==================  =========  ======  ===========

Of the placed buffers, 2,443 sit at the ports and about 16,000 are repeaters
on the strip buses. Of the registers, 6,166 (98%) are behind clock gates.

The run times on four threads are given in the table below.

===========  ========
Stage        Time (s)
===========  ========
Synthesis          24
Floorplan           8
Power grid        221
Placement         371
===========  ========

4. Runs
=======

Four placements were run on the same netlist and views. Their figures are
given in the table below (slow corner, func mode).

===  ====================================================  =========  =========  =======================
Run  Change                                                Setup WNS  Setup TNS  Slew violations
===  ====================================================  =========  =========  =======================
A    first placement                                         -61.8      -63.8    ``scan_en`` at 7.4 ns
B    slew limit in the SDC, no buffer removal,                +4.0        0.0    eight, within 4 ps
     ``scan_en`` and ``scan_mode`` free in the flow
C    ``scan_mode`` held in the flow, slew margin 10 ps        +0.6        0.0    ``scan_mode`` at 3.7 ns
D    ``scan_mode`` freed around ``repair_design``             +0.6        0.0    none
===  ====================================================  =========  =========  =======================

In run A the worst path ended at ``u_slice3/rsp_grant``. Its last net ran
unbuffered from the response arbiter to the slice::

     1   67.5   46.9   42.8  527.4 v _18711_/Y (INVx11_ASAP7_75t_L)
               954.4  316.1  843.4 v u_slice3/rsp_grant (cls_slice)
                     -359.4  781.6   library setup time
                              -61.8   slack (VIOLATED)

The slice's timing view sets no slew limit on its pins, so ``repair_design``
saw no fault, and ``repair_timing`` had removed the net's repeaters. The SDC
now sets a 320 ps limit on the design, and ``repair_timing`` runs with
``-skip_buffer_removal``. The same run left ``scan_en`` with 7.4 ns of slew at
the clock gates, because case analysis hides a constant net from repair. The
flow now leaves ``scan_en`` free, with an input delay of 0, and sign-off's
modes hold it.

Run B also freed ``scan_mode``, which made the reset bypass a path from
``scan_mode`` to ``ctl_ack`` (``-3068`` ps against the output delay), which no
repair can mend. Run C held ``scan_mode`` again and left its net to the four
slices at 3.7 ns of slew. Run D lifts the case analysis only for
``repair_design``.

Before the top RTL existed, a trial of these scripts put each interface's port
registers in an exclusive region. Global placement then stopped with
``GPL-0304`` (it diverged, with negative utilization in every region). The
port registers are now set by script beside their pins and held fixed through
global placement. In the same trial, the timing-driven passes of global
placement kept 12,034 buffers from the unspread initial placement, and
``-keep_resize_below_overflow 0`` now drops them.

5. Worst path
=============

The worst func path runs from the command bus select under ``u_slice0`` to
the command port register at the east end. The select register drives all
626 bits of its stage, and its buffer tree takes 480 ps of the cycle::

     1    0.8   24.1   51.5   51.5 v g_command_stage[0].u_stage.selected$_SDFF_PN0_/QN
     2   16.9  265.1  116.4  167.9 ^ _21860_/Y (INVx1_ASAP7_75t_R)
    10   18.7  126.6  117.7  285.6 ^ _21861_/Y (BUFx2_ASAP7_75t_L)
    10   20.7  166.5  134.8  420.3 ^ _22199_/Y (BUFx2_ASAP7_75t_R)
    10   10.1   84.4  113.0  533.3 ^ _23101_/Y (BUFx2_ASAP7_75t_R)
     1   20.1  258.3  148.2  681.5 ^ _23176_/Y (AO221x1_ASAP7_75t_L)
                            1117.7   data arrival time
                               0.6   slack (MET)

The next paths end at ``u_slice3/rst_n`` (1.6 ps) and ``u_slice0/rst_n``
(2.6 ps). Synthesis merged the four registered slice resets into one
register, which drives all four slices.

6. Open items
=============

The following were not run or do not pass yet.

- No clock tree, routing or extraction. Hold at the fast corner (0.6 ps) is
  with ideal clocks.
- The top's registers are not yet scan flops, and its own chains are not
  stitched. The common flop swap stops at the reset synchronizers'
  ``DFFASRHQNx1``, which have no scan twin.
- The slice views come from a slice placement without a clock tree, and the
  slice has no typical view yet.
- An early sign-off run on this placement, from a configuration kept in the
  build folder, passed lock, placement, constrained and exceptions. Its sdc
  check failed for two reasons. No port budget covers the shift mode or the
  scan ports in either mode, and the slices were judged as typical-only
  macros, because the slow view had to stand in for the missing typical one.
- Static IR drop was not analysed.
