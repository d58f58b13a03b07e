===============
Spurge-CLS runs
===============

1. Table of runs
================

Every run that decided something is listed in the table below. Slack is in
ps at the slow corner in func mode unless the stage says otherwise. Hold is at
the fast corner. Area is the placed standard-cell area in um2, macros left
out. A dash means the stage does not give the figure.

========  ==========  =========  ======  =======  ====  =========  =====  =====  ========================
Run       Level       Stage      WNS     TNS      Hold  Overflow   DRC    Area   Record
========  ==========  =========  ======  =======  ====  =========  =====  =====  ========================
slice-P1  cls_slice   placement  +54.5   0        \-    \-         \-     5,679  ``cls_slice/place.rst``
slice-C   cls_slice   cts        -37.5   -200.7   +2.6  \-         \-     \-     ``cls_slice/cts.rst``
slice-G   cls_slice   grt        -30.4   -283.5   -1.6  0          \-     \-     ``cls_slice/route.rst``
slice-R   cls_slice   drt        \-      \-       \-    \-         2,510  \-     ``cls_slice/route.rst``
top-A     spurge_cls  placement  -61.8   -63.8    \-    \-         \-     \-     ``spurge_cls/place.rst``
top-B     spurge_cls  placement  +4.0    0        \-    \-         \-     \-     ``spurge_cls/place.rst``
top-C     spurge_cls  placement  +0.6    0        \-    \-         \-     \-     ``spurge_cls/place.rst``
top-D     spurge_cls  placement  +0.6    0        +0.6  \-         \-     5,608  ``spurge_cls/place.rst``
top-E     spurge_cls  cts        -163.4  -88,900  +7.0  1,086,130  \-     \-     ``spurge_cls/cts.rst``
top-F     spurge_cls  cts        -156.7  -73,200  +8.2  343,911    \-     \-     ``spurge_cls/route.rst``
========  ==========  =========  ======  =======  ====  =========  =====  =====  ========================

The top's placement hold figure uses ideal clocks. Slice design areas after
the tree and global route, macros included, were 15,852 and 15,902 um2. The
slice's detailed route (slice-R) stopped before it finished, with 2,510
violations after its third pass. The top's overflow figures are from global
routes cut off after two extra iterations, so detailed routing was not
started. Neither level has a whole sign-off run.
