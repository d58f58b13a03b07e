===============
Spurge-CLS runs
===============

1. Table of runs
================

Every run that decided something is listed in the table below. Slack is in
ps at the slow corner in func mode unless the stage says otherwise. Hold is at
the fast corner. Area is the placed standard-cell area in um2, macros left
out. A dash means the stage does not give the figure.

===========  ==========  ==========  ========  ========  ======  ========  =====  ========  ===========================
Run          Level       Stage       WNS       TNS       Hold    Overflow  DRC    Area      Record
===========  ==========  ==========  ========  ========  ======  ========  =====  ========  ===========================
slice-P1     cls_slice   placement   +54.5     0         \-      \-        \-     5,679     ``cls_slice/place.png``
top-A        spurge_cls  placement   -61.8     -63.8     \-      \-        \-     \-        ``spurge_cls/place.rst``
top-B        spurge_cls  placement   +4.0      0         \-      \-        \-     \-        ``spurge_cls/place.rst``
top-C        spurge_cls  placement   +0.6      0         \-      \-        \-     \-        ``spurge_cls/place.rst``
top-D        spurge_cls  placement   +0.6      0         +0.6    \-        \-     5,608     ``spurge_cls/place.rst``
===========  ==========  ==========  ========  ========  ======  ========  =====  ========  ===========================

The top's hold figure uses ideal clocks. No run has reached clock tree
synthesis or routing yet.
