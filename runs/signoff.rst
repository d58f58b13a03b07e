=====================
Whole sign-off runs
=====================

1. Slice
========

``signoff run signoff/cls_slice.toml -j 6 --record`` ran on the slice after
its second ECO round (run slice-E2, commit ``c754f77``) and took 20 minutes.
Its figures were written to ``runs/signoff.csv``, which later runs have
written again. The verdict of each check is given in
the table below. A check marked "passed, row removed" failed in that run only
because ``signoff/pending`` still held a row for it, which has since been
removed.

===========  ======================  ================================================
Check        Verdict                 Figure or cause
===========  ======================  ================================================
lock         passed
design       passed
size         passed                  38,413 logic cells, 48,135 placed
bench        passed                  tested as the four slices inside the top's bench
coverage     passed
mutants      passed
equiv        passed, row removed
rtl          passed, row removed
structure    passed, row removed     six constant ``cmd_addr`` bits and ``scan_mode``
                                     stand under ``[[allow]]``
crossings    passed, row removed
placement    passed, row removed     utilization 54.7%
macros       passed, row removed
grid         passed, row removed
routing      passed, row removed
antenna      passed, row removed     ASAP7 has no antenna rules
power        passed, row removed     9.94 mW, of which 9.30 mW in the SRAMs
ir           passed, row removed     0.08% (0.57 mV), limit 0.5%
drc          passed, row removed     65 of 324 windows
lvs          passed, row removed     metal and vias traced, no device extraction
corners      passed, row removed
parasitics   passed, row removed
electrical   passed, row removed
sdc          passed, row removed
constrained  passed, row removed
exceptions   passed, row removed
slack        open                    setup -31.8 ps (SS, func); hold -42.2 ps (FF)
clocks       open                    slew 68.3 ps at TT; port-register skew 67.8 ps
gatesim      open                    every run from all ones fails at the first edge
record       passed, row removed     first recorded run
===========  ======================  ================================================

The first whole run, on the slice before the ECO stage (run slice-F2), is
described in the routing record. The second, after the first ECO round,
found the router's patches missing (14,141 ``Min_Area`` markers on M2),
because that round wrote its database after extraction.

The IR analysis is the static rail analysis of *Tutorial IR Drops* (section
3, Static Rail Analysis), made by the sign-off command from the workload's
activity. The IR maps of the slice's two rails, drawn by ``make ir-maps``
from this run's node voltages, are below (VDD, then VSS). The worst drop of each rail
lies at the SRAMs' supply pins, where their power enters as one point, and
the standard-cell area stays below a tenth of that.

.. image:: cls_slice/ir_VDD.png
   :width: 45%

.. image:: cls_slice/ir_VSS.png
   :width: 45%

Second whole run, slice-S3
--------------------------

``signoff run signoff/cls_slice.toml -j 4 --record`` ran again on the same
database (slice-E2) at commit ``06f495c``, after the top's reset copies were
changed and the power window was set, and took 26 minutes. It ended
``SIGNOFF OPEN`` with 25 checks passed. The checks whose verdict changed are
given in the table below.

===========  ======================  ================================================
Check        Verdict                 Figure or cause
===========  ======================  ================================================
gatesim      passed                  24 of 24 runs, from all ones and three seeds
power        passed                  32.22 mW over the measuring window, of which
                                     22.31 mW in the SRAMs
ir           open                    0.685% (4.80 mV) on VDD, limit 0.5%
slack        open                    unchanged: setup -31.8 ps, hold -42.2 ps (FF)
clocks       open                    unchanged: slew 68.3 ps, port skew 67.8 ps
===========  ======================  ================================================

2. Top
======

``signoff run signoff/spurge_cls.toml -j 8 --record`` ran on the routed top
(run top-S, on top-R's database with the slice of slice-E2) and took 46
minutes, most of it in DRC. The verdict of each check is given in the table
below, with the same marking as above.

===========  ======================  ================================================
Check        Verdict                 Figure or cause
===========  ======================  ================================================
lock         passed
design       passed
size         passed                  20,521 logic cells of its own, 174,173 in all
bench        passed
coverage     passed                  99.08% of lines, 98.43% of branches
mutants      passed                  93.3% (control 90%)
goals        passed                  the five bench goals
equiv        passed, row removed
rtl          passed, row removed
placement    passed, row removed     utilization 57.0%
grid         passed, row removed
routing      passed, row removed
antenna      passed, row removed     ASAP7 has no antenna rules
power        passed, row removed     48.47 mW, each slice at its own run's 9.94 mW
ir           passed, row removed     1.65% (11.58 mV), limit 1.9%
drc          passed, row removed     450 of 2,250 windows
lvs          passed, row removed
corners      passed, row removed
parasitics   passed, row removed
sdc          passed, row removed
constrained  passed, row removed
exceptions   passed, row removed
record       passed, row removed     first recorded run
structure    open, since mended      ``ctl_wdata[29:31]`` unread; now under
                                     ``[[allow]]``, and ``--only structure`` passes
crossings    open                    156 crossings with no entry
macros       open                    the slice's LEF changed after the top was built
slack        open                    setup -582.9 ps (SS, func); hold -22.0 ps (SS)
clocks       open                    slew 310.1 ps at TT; port-register skew 101.1 ps
electrical   open                    slew up to 1.98 ns on the scan enable tree
gatesim      open                    runs from all ones and from seed 1 fail
levels       open                    the slice's run is not PASS
===========  ======================  ================================================

The top's IR maps (VDD, then VSS) are below. The slices' outlines stay white,
since their rails are analysed in the slice's own run, and the worst drop
lies at the directory SRAM's supply pin.

.. image:: spurge_cls/ir_VDD.png
   :width: 90%

.. image:: spurge_cls/ir_VSS.png
   :width: 90%

Second whole run, top-S2
------------------------

``signoff run signoff/spurge_cls.toml -j 8 --record`` ran on the top of this
round (run top-T, commit ``625bb5a``) with the slice of slice-E2, and took
56 minutes. It ended ````SIGNOFF FAIL`` with 21 checks passed``. The checks whose verdict changed
from top-S are given in the table below.

===========  ======================  ================================================
Check        Verdict                 Figure or cause
===========  ======================  ================================================
crossings    passed                  every crossing listed, ``scan_in`` static in func
macros       passed                  the slice's LEF is the one the top was built on
gatesim      passed                  24 of 24 runs, from all ones and three seeds
slack        open                    setup -916.1 ps (SS, func), the command chain;
                                     hold -7.9 ps (FF), -13.2 ps (shift, SS)
electrical   open                    slew up to 0.887 ns on 2,396 pins
clocks       open                    slew 186.3 ps at TT; port-register skew 109.1 ps
ir           failed                  2.43% on VDD, 2.31% on VSS over the window,
                                     limit 1.9%
levels       open                    the slice's run is not PASS
mutants      passed                  90% (control 90%)
===========  ======================  ================================================

The rows for crossings, macros and gate-level runs still stood in
``signoff/pending`` when the run started, so it read them as items to remove,
and they have since been removed. The top's IR drop was listed after the run.

3. Not checked
==============

- DRC ran on a fifth of each level's windows, as the command draws them.
- The crossing entries that the command drafted were not added, because
  each needs its scheme checked against the design first.
