=====================
Clock tree of the top
=====================

1. Structure
============

``flow/spurge_cls/cts.tcl`` takes the top's ``clk`` sinks off the port net
and builds the trunk by hand from ``BUFx12f_ASAP7_75t_R`` buffers. The
trunk drops from the pin at the north-west corner down the west margin,
runs east along the top of the strip to its middle and splits there into
a west and an east half of equal length. The buffers of the trunk are
listed in the table below.

========================================  =======  =========================================
Run                                       Buffers  Position
========================================  =======  =========================================
``clk_trunk_root``                              1  beside the ``clk`` pin
``clk_trunk_west_margin``                       2  down the west margin, 84 um apart
``clk_trunk_strip``                             5  along the top of the strip to its middle
``clk_trunk_west``                              3  from the middle to x = 184 um
``clk_trunk_east``                              3  from the middle to x = 553 um
``clk_strip_west``, ``clk_strip_east``          2  strip taps at the end of each half
========================================  =======  =========================================

Each slice gate (``g_slice_clock[k].u_slice_gate``) is placed under its
slice's clock pin and hangs on its half's trunk net, followed by a
``BUFx12f`` (``u_sliceK_clock_driver``) for the slice's pin. The strip's
modules go whole to one half by the mean position of their sinks, so each
interface's port registers share a branch: request and response on the
west half, read return and command on the east half. ``clock_tree_synthesis
-clk_nets`` then builds trees below the two strip taps, below each of the
20 clock gates of the strip and on ``ctl_clk``. The SDC is read again with
``clock_tree_built`` set, and setup and hold are repaired at both corners.

The picture below is of run 4's database, before routing, with the slices
in grey, registers in blue, logic in yellow and buffers in green.

.. image:: cts.png
   :width: 100%

2. Runs
=======

The clock figures of the runs are given in the table below (slow corner,
placement parasitics). Slice flops count at their pin's arrival plus the
slice's own latency. The present slice view has no tree (its clock-tree
arcs read 0 to 2,118 ps), so the planned 150 ps stands in.

===  ===============================================  =========  ==========  ============
Run  Change                                           Top regs   Slice pins  Both levels
                                                      (ps)       (ps)        skew (ps)
===  ===============================================  =========  ==========  ============
1    trunk buffers every 180 um, gate drives pin      468 (min)  1,509       over 1,000
2    ``BUFx12f`` after each slice gate                777-998    841-844     221
3    trunk buffers every 90 um (kept)                 781-1,003  846-850     222
===  ===============================================  =========  ==========  ============

In run 1 the slice gate (``ICGx1``) drove the slice's clock pin alone,
which the placed slice view gives 350 fF, and ``report_clock_latency``
showed::

      468.3         network latency u_router.read_pointer[0]$_SDFF_PN0_/CLK
             1508.8 network latency u_slice3/clk

Shorter trunk segments changed little, because a ``BUFx12f`` costs about
25 ps whatever its load, and the segments then took 45 to 56 ps for 90 um
against 112 to 138 ps for 180 um.

The spread of run 3 comes from three groups, measured on the repaired
database:

==================================================  =====  ============
Sinks                                               Flops  Arrival (ps)
==================================================  =====  ============
Ungated registers (``clk_strip_*_net_regs``)          108  780-819
Small gated groups (register file, router control)    242  857-969
Port, skid and mapped registers behind their gates  5,855  928-1,001
Slice pins                                              4  846-850
==================================================  =====  ============

The tree builder puts the ungated registers on a subtree of their own that
skips the gate and its leaf tree. A delay cell ahead of that subtree was
tried on the repaired database in a separate session and not kept. It
spread the subtree as much as it moved it, as the table below shows.

=====================  ================  ==========
Cell ahead of subtree  Top regs (ps)     Skew (ps)
=====================  ================  ==========
none                   780-1,001         221
``BUFx2``              810-1,001         191
``HB1xp67``            831-1,020         189
``HB2xp67``            848-1,036         189
``HB3xp67``            851-1,054         204
=====================  ================  ==========

3. Timing after repair
======================

Repair after the tree left the figures below, with placement parasitics.
Run 4 is the same tree script on the placement that spreads the bus logic
under the slices (see the record of global routing).

=======================  ==========  ==========
Figure                   Run 3       Run 4
=======================  ==========  ==========
Setup WNS, slow          -163.4 ps   -156.7 ps
Setup TNS, slow          -88.9 ns    -73.2 ns
Failing setup endpoints  1,281       1,217
Hold WNS, both corners   +7.0 ps     +8.2 ps
Hold buffers added       6,164       7,299
Top registers            780-1,001   781-1,045
Skew over both levels    221 ps      264 ps
=======================  ==========  ==========

The worst setup paths end at the clock gates of the command and response
ports (``u_command_port.u_out_gate``, ``-162.9`` ps). Their enable comes
from ``mcmd_ready`` and ``rsp_ready``, whose budget counts from the mean
arrival at the port registers, about 320 ps after the gate's own clock::

   530.00 1545.62 ^ input external delay
    70.86 1899.08 ^ u_command_port.u_out_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
    16.05 1873.33 ^ u_command_port.u_out_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
  -102.19 1736.14   library setup time
          -162.94   slack (VIOLATED)

The next paths start in the slices, whose placed view has a clock-to-output
of 385 ps through its unbuffered clock net. Most of the hold buffers are on
the scan paths from ``QN`` to ``SI``.

4. Open items
=============

* Insertion delay is 1,001 ps against the specification's 595 ps, and
  skew over both levels is 221 ps against 100 ps. The trunk alone takes
  560 ps to the quarter points at about 0.55 ps/um. The planned 0.40 ps/um
  rests on triple-width wire, which the trunk does not have yet.
* The port-gate enables need either a shallower leaf tree under the port
  gates or the enable registered one cycle earlier in the RTL.
* Every figure rests on the slice's placed view. It must be redone with
  the view from the slice's routed database.
