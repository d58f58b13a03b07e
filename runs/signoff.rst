=====================
Whole sign-off runs
=====================

1. Slice
========

``signoff run signoff/cls_slice.toml -j 6 --record`` ran on the slice after
its second ECO round (run slice-E2, commit ``c754f77``) and took 20 minutes.
Its figures are in ``runs/signoff.csv``. The verdict of each check is given in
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
