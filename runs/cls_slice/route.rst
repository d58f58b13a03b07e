=========================
cls_slice routing
=========================

1. Runs
=======

The slice is routed from the clock tree of run D (cls_slice clock tree,
section 4), on the flow of commits ``6278cdd`` and ``e76516f``. Global
routing uses M2 to M6 for signals and M4 to M6 for the clock, with a capacity
adjustment of 0.25 on every layer, and setup and hold are repaired on its
parasitics. Detailed routing follows the guides on M1 to M6. The ECO stage
(``flow/cls_slice/eco.tcl``) then repairs the routed database on extracted
parasitics at the three corners and routes it again, and the final stage adds
fill and writes the hand-off files. All runs use 8 threads.

The runs and their figures are given in the table below. Timing is at the
slow corner for setup and over all loaded corners for hold.

=========  ==============================  ========  =========  ========  ===========
Run        Stage                           WNS (ps)  TNS (ps)   Hold      Violations
=========  ==============================  ========  =========  ========  ===========
slice-G2   global route, after repair      -13.9     -99.4      -4.5      overflow 0
slice-R2   detailed route                  \-        \-         \-        0
slice-F2   final, extracted                -11.6     -81.7      -5.7      \-
slice-E    ECO, routed again, extracted    -24.8     -356.4     -2.5      0
=========  ==============================  ========  =========  ========  ===========

2. Global and detailed route
============================

The global route has no overflow. Its use per layer is given in the table
below. The wire length is 498,680 um.

=====  =========  ========  ======
Layer  Resource   Demand    Use
=====  =========  ========  ======
M2     526,639    188,760   35.8%
M3     712,401    220,785   31.0%
M4     548,080    168,113   30.7%
M5     625,630     55,190    8.8%
M6     482,270     78,731   16.3%
=====  =========  ========  ======

The worst path after repair still runs from ``cmd_grant`` into the output
stage, now at -13.9 ps against -30.4 ps before the gates were split.

Detailed routing ended clean after 29.6 minutes, with a peak of 19.5 GB::

  [INFO DRT-0199]   Number of violations = 19254.
  [INFO DRT-0199]   Number of violations = 2917.
  [INFO DRT-0199]   Number of violations = 2238.
  [INFO DRT-0199]   Number of violations = 63.
  [INFO DRT-0199]   Number of violations = 11.
  [INFO DRT-0199]   Number of violations = 11.
  [INFO DRT-0199]   Number of violations = 0.

The first final stage stopped in fill (``DRT-0050 No fillers found for
LVTN``), because only RVT fill was listed. Fill now covers each flavor.

3. First sign-off run
=====================

The first whole ``signoff run signoff/cls_slice.toml`` on the routed slice
(slice-F2) took 14 minutes. Every layout check passed: routing, grid, IR,
DRC, LVS, antenna, placement, macros, parasitics and corners. Equivalence,
the RTL check, crossings, coverage and mutants passed too. It left these
misses:

* setup in func at SS, -400.7 ps, every worst path from ``scan_en`` to an
  ``SE`` pin. The func mode did not hold ``scan_en``, which the top holds
  low in func. A second SDC for that mode now does
  (``constraints/cls_slice_func.sdc``);
* hold at SS, TT and FF, down to -13.9 ps on 15 endpoints (scan paths from
  ``QN`` to ``SI``, ``scan_in`` ports straight into ``SI``, and ``in_page[0]``
  at TT);
* clock slew at TT up to 90.0 ps against 60 ps, on 599 register pins behind
  ``ICGx4`` gate copies with 17 to 24 sinks;
* one pin 0.9 ps over the slew limit, and four ``scan_in`` ports without a
  buffer;
* six constant ``cmd_addr`` bits and the unread ``scan_mode`` port, which are
  by design and now stand under ``[[allow]]`` with their reasons;
* the gate-level runs that start from all ones (section 5).

4. ECO
======

The ECO stage made the 196 ``ICGx4`` copies ``ICGx8DC``, buffered the four
``scan_in`` ports, repaired one slew and inserted 619 hold buffers, 624 cells
in all. A first attempt routed only the 1,541 changed nets. The database
holds no global route, so an incremental one routed every net afresh, and
the detailed router met the old wires of all of them::

    Completing 30% with 785672 violations.

That run was stopped. The stage now takes every signal wire off and routes
the slice again from a new global route (overflow 0), which ended clean in
31.1 minutes. Before the repair the stage read the misses below on its own
extraction. A first version extracted into the slow corner only, so the
typical and fast corners timed wires as free and hold repair saw 1,360
failing endpoints. The extraction now reaches every corner through a SPEF.

=============  ===========  ===========
Figure         Before ECO   After ECO
=============  ===========  ===========
Setup WNS      -11.6 ps     -24.8 ps
Setup TNS      -81.7 ps     -356.4 ps
Hold WNS       -5.7 ps      -2.5 ps
Hold TNS       -30.3 ps     -2.5 ps
=============  ===========  ===========

The new route lost 13 ps of setup, which the ECO did not repair.

Sign-off of that round (slice-E1) found the router's patches missing, with
14,141 ``Min_Area`` markers on M2 and thousands of corner-spacing markers,
because the stage wrote its database after extraction. Clock slew at TT was
still 78.3 ps, now behind ``ICGx3`` copies of 9 to 16 sinks. The second
round (slice-E2, commit ``c754f77``) writes the database before extraction
and makes the ``ICGx3`` copies ``ICGx6p67DC`` as well (468 gates resized,
658 hold buffers). Its route ended clean, and sign-off passed routing, DRC
and LVS. The larger gates moved the gated clocks after hold had been
repaired, so hold got worse, as the table below shows (sign-off figures).

=====================  ============  ============
Figure                 slice-E1      slice-E2
=====================  ============  ============
Setup WNS, SS          -0.02 ps      -31.8 ps
Hold WNS, FF           -5.3 ps       -42.2 ps
Hold endpoints, FF     36            341
Clock slew, TT         78.3 ps       68.3 ps
Routing markers        20,000 and    0
                       more
=====================  ============  ============

A third round would repair hold on the routed and extracted database
without moving clock cells.

5. Gate-level runs from all ones
================================

Every gate-level run that starts from all ones failed at the first clock
edge, in the response port's skid check (``cls_port_output.sv:148``). The
slice plays no part: the RTL bench started from ones fails the same way. The
top's reset reaches its logic through registered copies of the
synchronizer's output (``core_reset_n`` and ``slice_reset_n``), which have no
reset of their own. Started at one, they read released for the first edge
while ``rst_n`` is low, and the logic runs one edge from its start state. In
silicon this is one edge of arbitrary state, cleared by the held reset, and
no port shows it, since the port outputs are masked by the synchronizer
output.

A change that ANDs each copy with the ``rst_n`` pin passes all twelve runs
from ones, from three random starts and from zeros, in a separate copy of
the project. It was not taken, because it puts the asynchronous pin onto
the synchronous reset nets of every flop, which the crossing rule for a
reset does not allow. The item stays open.

6. Not checked
==============

- The setup and hold figures above are the flow's own. Sign-off's figures
  for the ECO database are in the sign-off record.
- Antennas were not repaired, because the technology LEF of ASAP7 has no
  antenna rules.
