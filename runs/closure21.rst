==========================================
Closure 21: Response Wait over a Long Load
==========================================

Over one continuous full load, responses waited up to 739 cycles against
the 600 cycles of Specification 5.2 and Spurge-CLS Interface, section 8.
The bench's full-load windows start from an idle store and last 10,000
cycles, and did not show it. This round added the long load to the bench,
found the cause in the order of staged responses and in the use of the
staging registers, and mended both in the slice. It also found the cause of
the slice ECO stage's crash and mended the stage, and registered the
slices' pressure at the top. The slice's flow was started again from
synthesis on the new RTL (section 6). Neither level has been signed off on
it.


1. Runs
=======

The runs of this round are listed in the table below.

==========  =================================================  ==========
Run         What                                               Commit
==========  =================================================  ==========
bench-L1    ``test=long_load`` at seeds 1 to 8 on the RTL      ``902dd73``
            before the fix
probe-P1    a local copy of the bench with full-load windows   ``902dd73``
            of 40,000 cycles, per-response and per-slice
            prints, not committed, on the trial RTLs of
            section 3
seeds-R1    ``make seeds`` equivalent, seeds 1 to 8, 104       ``2547cef``
            runs, and control at seeds 1 to 40
eco-G1      ASAP7 ``gcd`` from the flow's platform, routed at  \-
            250 ps, with the ECO stage's commands
repro-E21   main's slice flow at ``be2be5d`` from synthesis    ``be2be5d``
            to detailed route, then its ECO stage with the
            fixes of section 5
probe-P2    the slice ECO stage's repairs on repro-E21's       ``9ae7cd8``
            routed database, up to ``repair_design``
CI-26       ``.ci/run`` on a clean clone                       ``9ae7cd8``
slice-E22   main's slice flow from synthesis, at 8 threads     ``b74253a``
==========  =================================================  ==========


2. Cause
========

Bench-L1 held the full load of Specification 10.1 for 200 + 40,000 cycles
after the window was filled, and timed every response. It failed at every
seed, as the table below shows.

====  ==========  ==============  ==========
Seed  Worst wait  Over 600        Acceptance
====  ==========  ==============  ==========
1     689         21 of 39,990    99.47%
2     706         22 of 39,983    99.46%
3     675         20 of 39,987    99.47%
4     651         20 of 39,984    99.46%
5     656         16 of 40,001    99.50%
6     739         19 of 39,970    99.42%
7     686         18 of 39,996    99.49%
8     699         34 of 39,987    99.47%
====  ==========  ==============  ==========

The slot table served staged responses in turn by slot index, so a staged
response could wait behind every response staged while the turn passed
it. Served in the order of their drains instead (first trial of section
3), probe-P1 still read 537 to 623 cycles over 40,000-cycle windows. Every
response over 540 cycles was a read with data. At those times each slice
held 31 to 42 staged responses and 2 to 18 free slots.

At full load the mix is half reads and half class-changing writes. A write's
response has no data and leaves soon after its command, while a read's
data waits in the staging buffer for one of the output stage's two staging
registers. Those registers also carry write commands, which go first, and a
write command is read into the second register while the one ahead of it
waits at the command port. By Little's law a slice's responses wait on
average its outstanding requests (about 60 at saturation) divided by its
share of the port (a quarter), so about 240 cycles. The writes' responses
left in a few tens of cycles, and the reads carried the rest, about twice
that.


3. Trials
=========

Each trial changed the RTL of probe-P1's copy. The results are listed in
the table below, with the bench of ``902dd73`` for the last two rows.

=========================================  ===============  ===============  ================
Trial                                      Full load,       Long load,       Acceptance
                                           worst wait       worst wait
=========================================  ===============  ===============  ================
staged responses in drain order            537 to 623       \-               99.42 to 99.53%
                                           (40,000-cycle                     (40,000-cycle
                                           windows)                          windows)
and a response takes a free register       288 to 323       \-               99.25 to 99.48%
ahead of a second write command            (40,000-cycle                     (40,000-cycle
                                           windows)                          windows)
the same while 12 or more staged           313 to 338       333 to 376       99.73 to 99.91%
responses wait                                                               (10,000-cycle
                                                                             windows)
the same while 24 or more staged           371 to 398       463 to 492       99.58 to 99.79%
responses wait                                                               (10,000-cycle
                                                                             windows)
=========================================  ===============  ===============  ================

The rule at every backlog held write commands back and cost acceptance.
With a threshold of 12, control failed at seeds 4 and 35 of 40: slice 0
sent 8 write commands between a read of an invalid line and its response,
against the bench's 6. A per-cycle trace of seed 4 showed the backlog
rule inactive in that case. The run's history had left the read's
response without data behind the responses of the ten writes, which the
slot table serves in turn by slot index. This is the bench's bound of six,
tighter than the interface's, that control seed 6 missed on the RTL of
``93afb92``. The threshold of 24 passed control at seeds 1 to 40 and was
taken.


4. Fix
======

The slot table keeps a 64-entry queue of slot numbers, written on each
drain into the staging buffer, and offers the staged response at its head.
The latency from drain to offer is two cycles, as before. Once 24 or more
staged responses wait (``STAGED_BACKLOG``, a registered flag from the slot
table), a response takes a free staging register ahead of a second write
command. The queue brings the slice to 10,140 flops, so each slice has 21
scan chains and the block's scan ports have 112 bits (``b74253a``).
Synthesis first stopped in ``check -assert`` on the queue, which Yosys had
inferred as an unmapped memory, and each entry is now a register of its
generate block (``505db50``).

Both arbiters at the top compare levels held in their own registers, a
cycle late (``2547cef``). Top-AF's worst path before its tree repair ran
from ``u_slice3/pressure[0]`` through the level compare into the response
port's ``room`` register. The top has not been built with it.

Seeds-R1 passed all 104 runs at seeds 1 to 8. The figures are compared in
the table below, the earlier ones from round 20's seeds-R2 and bench-L1.

==========================  ==================  ==================
Figure                      Before              Seeds-R1
==========================  ==================  ==================
``long_load_wait_cycles``   651 to 739          463 to 492
long load acceptance        99.42 to 99.50%     99.50 to 99.63%
``response_wait_cycles``    494 to 563          371 to 398
reads alone, longest wait   184 to 223          168 to 218
``sustained_rate_pct``      99.61 to 99.87      99.58 to 99.79
``slice_interval_cycles``   2.000 to 2.006      2.000 to 2.006
``read_command_cycles``     10                  10
``page_loop_cycles``        6                   6
``alloc_rate_pct``          100.00              100.00
==========================  ==================  ==================

CI-26 ran the sign-off command's RTL checks. Bench, coverage and mutants
passed at both levels. The surviving mutants are listed in the table below.

=====  =====  ===========================================================
Level  Draw   Mutant
=====  =====  ===========================================================
slice  3      ``~rst_n`` stuck at 0 in the gate enable of drain-order
              entry 40
slice  21     ``STAGE_LOADING`` stuck at 0 in ``stage_has``
slice  99     ``classify_mask[33]`` inverted in the status enable
top    15     the reset copy of response stage 3 stuck released
top    24     the clock of drain-order entry 18's gate in slice 1
              inverted
top    27     ``write_data[75]`` of pointer bank 0 inverted
top    96     ``~ctl_reset_n`` stuck at 0 in the control port's gate
=====  =====  ===========================================================

The two new survivors are in the drain-order queue. Its entries have no
reset, and the reset term of their gate only loads defined values during
reset, which no read sees before a drain writes the entry. An entry clocked
on the inverted edge still takes the drained slot before it is read. Neither
was traced further, and the bench has no test for them.


5. ECO stage
============

Slice-E21's ECO stage stopped with signal 11 in its first threshold swap,
inside the global router's callback on ``dbInst::swapMaster``. Eco-G1
reproduced it on ``gcd``. On a database where every net is routed,
``repair_timing`` sets the parasitics source to detailed routing, which
registers the global router's callback for the repair. With no global
route loaded in the session, the router's net map is empty and the first
swapped or resized cell dereferences it::

    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)

A port buffer inserted ahead of the repair leaves a net unrouted, so the
source stays unset. That is the likely difference from slice-E20, whose
stage ran through, but it was not checked on slice-E20's database.

Loading the route stage's guides first (``8b0f2b8``) ran on repro-E21's
database without a crash, but the repair then estimated touched nets from
guides that missed pins the route stage had changed (EST-0026, "Missing
route to pin"), and ``repair_design`` stopped with RSZ-0074 on
``net6086`` (found route to 2 pins, expected 3). The stage routes every
net again, so every signal wire is now taken off once the extracted SPEF
is read (``9ae7cd8``). Probe-P2 read the same timing before and after
(-11.83 ps of setup, -3.52 ps of hold), and the setup repair ended at
+18.92 ps, with 351 cells resized (240 threshold swaps). ``repair_design``
added 7 buffers. The hold repair, legalization and new route of the stage
were not run in the probe. The top's ECO stage loads the route stage's
guides as in ``8b0f2b8`` and has not been run.


6. Layout of the slice
======================

Slice-E22 is main's slice flow from synthesis at ``b74253a`` on an empty
build folder, at 8 threads, beside CI-26 and the top's first stages. Its
stages are listed in the table below. Synthesis gives 48,147 cells (47,438
before, ceiling 56,000), and placement 7,555 um2 of cells, 56.8% of the
core (a listed miss).
Setup is at SS in func mode and hold at the fast corner, in ps.

===========  ===========  ==========  ==========  =============================
Stage        Setup        TNS, ns     Hold        Notes
===========  ===========  ==========  ==========  =============================
placement    +35.1        0           \-          21 chains (20 of 483, one of
                                                  480), 839 s
tree         +3.5         0           +5.5        4,970 hold buffers, 959 s
grt          -14.8        -0.105      +4.0        0 overflow, 596,391 um of
                                                  wire, 501 s
drt          \-           \-          \-          0 violations, 0 antenna
                                                  violations, 499,381 um,
                                                  4,416 s
===========  ===========  ==========  ==========  =============================

The ECO stage had started when the session's runs were stopped, so the
slice on this RTL has no ECO, final stage, GDS or views. Top-AG is main's
top flow from synthesis at ``b74253a`` on slice-E22's placed views. It
placed at +1.7 ps with ideal clocks after repair (-212.8 ps before, worst
into ``u_response_port.data[515]``) and ended its tree stage at -255.3 ps
of setup (TNS -369.7 ns) and +5.3 ps of hold, against -226.8 ps in top-AF.
Its paths were not read.

===========  ===========  ==========  ==========  =============================
Stage        Setup        TNS, ns     Hold        Notes
===========  ===========  ==========  ==========  =============================
top place    +1.7         \-          \-          ideal clocks, 1,041 s
top tree     -255.3       -369.7      +5.3        616 s
===========  ===========  ==========  ==========  =============================


7. Not run
==========

Neither level has been signed off on this RTL or built by ``make signoff``.
The top reached only its tree stage on it, on the placed slice's views. The gate-level runs, the own checks and
the power reports have not been run on it. The protocol models were not
changed or run for the drain-order queue or the register rule.
