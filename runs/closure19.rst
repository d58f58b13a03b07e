=========================================
Closure 19: Names in the Top's Parasitics
=========================================

``make signoff`` from a clean checkout of ``769c5a8`` stopped at the top's
final stage on two other machines, after the slice's sign-off and the top's
detailed route. This round found the cause, mended the clock tree stage,
added a stage check on names, regenerated the bump feed points, which
``make signoff`` checks next, and let ``make signoff`` give every verdict
before it fails. The top's final stage itself has not been run
on the fix, since it needs a routed top (section 5).


1. Runs
=======

The runs of this round are listed in the table below.

==========  =================================================  ==========
Run         What                                               Commit
==========  =================================================  ==========
probe-N1    ``runs/closure19/spef_name_probe.tcl``, committed   ``769c5a8``
            with this record, on a routed ASAP7 example
            design (OpenROAD-flow-scripts' ``gcd``, stock
            flow, 3 minutes)
top-AE      main's top flow from synthesis on the placed        ``2b1cccc``
            slice's views (``SLICE_VIEW_STAGE=place``),
            through its tree stage, at 8 threads
slice-E20   main's slice flow from an empty build folder, at    ``2b1cccc``
            8 threads, through its final stage
==========  =================================================  ==========


2. Cause
========

The final stage fails on any warning of the timing engine that ends in
"not found". Its SPEF read gave::

    [WARNING STA-1652] build/flow/spurge_cls/final.spef line 8199166, pin clk_strip_middle_net_regs_delay4:10 not found.

The tree stage pads the ungated registers' tree with BUFx4 cells until its
mean arrival is within 8 ps of the gated registers'. It gave each buffer and
the net that drives it the same name (``clk_strip_middle_net_regs_delayN``).
A SPEF node ``x:10`` is read as pin 10 of instance ``x`` wherever an
instance ``x`` exists, and as node 10 of net ``x`` only where none does, so
no internal node of those nets was found. The padding came in after top-AA,
the last top to reach its final stage, so no final stage had met it.

Probe-N1 gives one routed net of the example the name of its driving
instance, extracts, writes and reads the SPEF, then renames the net apart
and does it again::

    probe net _018_, driven by _501_
    name_clash         net _501_                        unresolved SPEF names: 33
      [WARNING STA-1652] /var/cache/repro/probe/name_clash.spef line 1548, pin _501_:31 not found.
    names_apart        net _501__net                    unresolved SPEF names: 0
    probe: the clash alone leaves SPEF names unresolved


3. Fix
======

Commit ``2b1cccc`` names each delay buffer's input net ``<buffer>_net``.
The stage check ``check_names`` (``flow/common/checks.tcl``) stops a stage
where any net shares its name with an instance. The top runs it at every
saved stage and before its final stage's extraction, and the slice before
its final stage's extraction. ``make check-names``, part of ``make ci``,
runs it on the placed slice and on a copy in which one net takes its
driver's name, which it must fail.

In top-AE the check passed at every stage, from 43,678 nets at the
floorplan to 73,238 after the tree, and the tree stage's three delay
buffers and their nets stand apart. With those nets renamed back to the
buffers' names in a copy of the tree database, the check stopped. The
lines are given below::

    ungated tree: 3 delay buffers, 101.4 ps later
    check_names: 73238 nets, none named as an instance
    inst clk_strip_middle_net_regs_delay1 BUFx4_ASAP7_75t_R in clk_strip_middle_net_regs_delay1_net out clk_strip_middle_net_regs_delay2_net
    Error: names2.tcl, 5 check_names: 3 nets share their name with an instance: clk_strip_middle_net_regs_delay1, clk_strip_middle_net_regs_delay2, clk_strip_middle_net_regs_delay3

On the placed slice the check read 47,800 nets, and on the damaged copy it
stopped with "1 nets share their name with an instance".


4. Bump feed points and outline
===============================

After the top's GDS, ``make signoff`` compares the committed bump feed
points with the present power grid. The comparison failed on top-AE's grid,
whose die is 756.0 x 302.4 um. The points had been written from a die of
749.95 x 299.97 um, and each stood 1.08 um off in y. Commit ``f043f9b``
writes them again from top-AE's power stage (``make -f flow/Makefile
update-bumps``), and the comparison then passes. The placed slice's LEF,
from which top-AE was built, has the routed slice's outline and pins.

The die of 228,614 um2 is over the top's outline goal of 227,000 um2. Four
slices of 175.824 um, three 10 um channels and two side margins make a row
of 756.0 um, and the 2.5:1 outline follows from that row. The sign-off of
main's top will therefore fail the goal, which now stands in
``signoff/pending`` with its figure.

Top-AE's figures on the placed slice's views are given in the table below.
They are not those of a top on the routed slice's views.

==============  ============  ============  ============  ============
Stage           Setup, ps     TNS, ps       Hold, ps      Time
==============  ============  ============  ============  ============
synthesis       \-            \-            \-            81 s
floorplan       \-            \-            \-            13 s
power grid      \-            \-            \-            388 s
placement       -5.2          -16,005       \-            876 s
scan            \-            \-            \-            114 s
tree            -139.7        -146,634      -1.3          509 s
==============  ============  ============  ============  ============

The placement row is after the stage's repair with ideal clocks. The tree
row's hold is the worst of both corners.


5. The last steps of make signoff
=================================

Until this round ``make signoff`` stopped at the first step that failed,
so a top that missed sign-off left the own checks unrun, and a failing own
check left the later ones unrun. Flat timing and the clock over both levels
are listed misses, so the power reports had never run from it. The target
now gives the top's verdict and every own check (``make -k``), and then
fails if any of them failed.

The recipe was tried in a clean clone with every flow stage left out
(``FLOW=true``) and a stand-in for the sign-off command that passes the
slice and fails the top. After the top's ``FAIL`` the own checks ran on,
each failing for want of the final databases, and ``check_xprop``, which
reads the RTL, passed. That run was stopped after 10 minutes, in the power
probe's build.

The own checks also ran on top-AE's placed databases (``make -k own-checks
CHECK_STAGE=place``). Only ``check_scan`` on the slice and ``check_xprop``
judge what the final stage would. The slice's 17 chains shifted every bit
(2,176), and no control output was unknown after reset. The top's chains
are stitched after placement, so its scan check could not trace them, and
with ideal clocks the clock and flat timing figures say nothing of a
routed top::

    PASS check_scan: 17 chains of cls_slice, longest 477 flops, 2176 bits compared
    PASS check_xprop: no unknown control output in 1891 cycles after reset, 68 responses, 64 commands

Gating, SLVT share and SRAM enables read what the tree and routing do not
change (the flops behind gates, the cells' flavors before repair and the
RTL), and passed. The power ratios, read without a clock tree, and IR over
both levels, which needs the sign-off runs' solutions, judged nothing of a
final database. The lines are given below::

    PASS check_gating: cls_slice 99.9% of 8109, spurge_cls 96.6% of 12272 flops behind clock gates (at least 90%)
    PASS check_slvt: 0.0% SLVT, 0 of 243635 cells (at most 32%)
    PASS check_sram_enable: test=workload, 25 macros, 218946 writes and 325350 used reads, 0 enables without an access
    FAIL check_ir: build/signoff/cls_slice/ir/VDD.voltage.csv cannot be read (No such file or directory)


6. The slice from an empty build folder
=======================================

Slice-E20 ran main's slice flow from an empty build folder in this round,
since the name check changes the input of every slice stage. It repeated
slice-E18's stages and slice-E19's final stage to the digits, as the table
below gives, and its final stage's check read 57,167 nets with no clash.
The final stage made the same five threshold swaps, and its SPEF read gave
no unresolved name.

==============  =========================  =========================
Stage           slice-E18 and slice-E19    slice-E20
==============  =========================  =========================
global route    -18.8 ps, TNS -559.2 ps,   -18.83 ps, TNS -559.20 ps,
                hold -17.1 ps              hold -17.06 ps
ECO             -18.3 ps, hold +9.8 ps     -18.26 ps, hold +9.77 ps
final           +11.7 ps, hold +9.8 ps     +11.67 ps, hold +9.77 ps
==============  =========================  =========================

Its stages took 790 s (placement), 324 s (tree), 439 s (global route),
4,411 s (detailed route), 4,488 s (ECO) and 264 s (final). The global
route ended with 0 overflow and 535,327 um of wire, as in slice-E18, and
the detailed route and the ECO's route with 0 violations. It was not signed off in this round.


7. Continuous integration
=========================

``.ci/run`` passed on clean clones with an empty HOME, at ``1209b60`` in
29 min 41 s beside the own checks on the placed databases, and at
``3054c36`` in 31 min 16 s beside the slice's flow. The name check and its
damaged copy ran in both, and each seed sweep passed 95 of 96 runs, the
one failure being the listed control run at seed 6.


8. Still open
=============

- The top's global route, detailed route, final stage, GDS and sign-off
  have not been run on ``2b1cccc`` or later, so the SPEF read of a routed
  top with the fix has not been seen. From an empty build folder these
  take more than ten hours on this machine (the slice's flow, then the
  top's).
- The top's pending rows carry top-S8's figures, on an older RTL. A
  sign-off of main's top will be judged against them. Its record check
  will read top-S8's figures in ``runs/signoff.csv``, and its gate-level
  row stands only until the top is built on main's RTL. Where a figure
  moves past its row, or a row has nothing failing under it, the verdict
  will be ``SIGNOFF FAIL``.
- ``make signoff`` fails while the own checks' listed misses stand.
- The top's outline (228,614 um2 against 227,000 um2).
