===============================================
Four RTL faults and the slice rebuilt, round 13
===============================================

1. Runs
=======

This round repaired four faults of the RTL that the testbench had not
reached, changed the throughput figures to measure the mixes that missed
them, added five sentences to the interface, and built the slice again
from an empty folder on the changed RTL. The runs are listed in the table
below. Flow stages ran on 8 threads and the trials on 6.

=============  ==========  ==========================================================  ===========
Run            Level       What ran                                                    Commit
=============  ==========  ==========================================================  ===========
slice-E14      cls_slice   main's slice flow from an empty folder on this machine,     ``a782a5c``
                           synthesis to GDS and views
top-P          spurge_cls  trial of the top's flow from an empty folder with no        ``731928b``
                           repair at the global route, on views of the placed slice
=============  ==========  ==========================================================  ===========

The bench figures of sections 2 to 5 come from the sign-off command's
``bench`` check and from ``make seeds`` at the commits named there.


2. Control access across a core reset
=====================================

The control port formed its acknowledge from ``done_sync``, the two-flop
copy of the register file's ``done``, and did not look at the core
reset. A completion that was high, or already sampled, when ``rst_n``
fell still rose through ``done_sync`` during the reset, and ``ctl_rdata``
then loaded ``read_data``, which the reset's first ``clk`` edge cleared
at a time unrelated to ``ctl_clk``. The crossing entry for the finish
registers, which said that they hold from ``done`` until the request
falls, was untrue in this case.

Commit ``fb23223`` makes the core-running synchronizer a
``cls_reset_sync`` that the core reset clears at once, and puts it in
``ack_rise``. The finish registers (``read_data``, ``clear_reset_seen``)
now load only at a finish outside the core reset and keep their value
through it, so the control port never takes them at an edge where they
change. The access open across the reset is finished again from
``ACCESS_STALE`` with read data 0, about one ``clk`` cycle after the
register file leaves reset, while ``core_running`` is still low for at
least one more ``ctl_clk`` edge. Both crossing entries give these
reasons now.

The testbench's ``core_reset`` run opens an ``ID`` read and then a
``STATUS`` write of 1, and sweeps the fall of ``rst_n`` over 60 steps
from half a ``ctl_clk`` cycle to three cycles after the edge that takes
``ctl_req``, with the reset 36 ``clk`` cycles long. A monitor fails any
rise of ``ctl_ack`` while ``rst_n`` is low, and every access open at the
fall must return ``ctl_rdata`` 0 and leave ``CORE_RESET_SEEN`` set.

========================================  ======================  ==========
Figure                                    Before (``87a0abd``)    After
========================================  ======================  ==========
``ID`` reads acknowledged in the reset    49 of 60                0 of 60
``ID`` reads returning 0x5C150100         2                       0
``STATUS`` writes acknowledged in reset   50 of 60                0 of 60
========================================  ======================  ==========

One window remains by reasoning. A fall of ``rst_n`` inside the setup and
hold window of the ``ctl_clk`` edge that decides the acknowledge can
still let it rise a clock-to-output delay after the fall, with the value
that the finish registers held before the reset. That is the resolution
of any synchronous port against an asynchronous reset, and the bench,
whose sweep never lands on an edge, does not reach it.


3. PAGE_INIT behind requests held in the router
===============================================

The router classifies the request at its head again in each cycle in
which it waits, against the live mapped bit. The register file cleared
the page's mapped bit at decode of a ``PAGE_INIT`` write, and the router
injected the init ahead of the waiting head. With ``mcmd_ready`` low and
the page's slice full, the reads held in the port and skid entries were
answered UNMAPPED, though they had been accepted hundreds of cycles
before the access opened.

The register file now enters ``ACCESS_INIT_HOLD`` at decode. It holds
``drain_hold`` high, which stops acceptance from the next cycle, and
clears the mapped bit only in a cycle in which the router is idle (port
entry, skid entry and slice input register empty and ``req_ready`` low).
The init then follows every request accepted before the access opened.
A ``DIR_BASE`` or ``WINDOW_BASE`` write already waited in its drain.

The ``remap`` run maps page 9, writes lines 0 to 15, holds ``mcmd_ready``
low and offers 40 reads of those lines; 30 are accepted before the
``PAGE_INIT`` of the page opens 300 cycles later, and ``mcmd_ready``
rises 400 cycles after that. Before the repair two of the held reads
came back UNMAPPED and their read commands never left; now every held
read returns OK with the old data.


4. Acceptance of mixed traffic
==============================

The throughput figures had been taken on streams that left out the mixes
that miss them. ``slice_interval_cycles`` was the worse of a write stream
and a read stream to one slice, and ``sustained_rate_pct`` came from one
seed over a 4,000-request window. Commit ``87a0abd`` measures them as
Specification 5.2 now defines them: a third stream to one slice that
alternates reads of valid lines with writes that move a line between 8
and 16 bytes, and full load with all 256 pages mapped, lines 0 to 31 in
use and reads returned after 20 to 59 cycles, over four 10,000-cycle
windows, each reseeded, taking the worst. The figures at commit
``a782a5c`` are set against the old measurement below.

=============================  ==================  ========================
Figure                         Old streams         Streams of ``87a0abd``
=============================  ==================  ========================
``slice_interval_cycles``      2.000               2.206 (writes 2.000,
                                                   reads 2.000)
``sustained_rate_pct``         99.87 (one window)  98.49 (99.21, 99.19,
                                                   99.21, 98.49)
=============================  ==================  ========================

The cause lies in the offer rules of ``cls_output_stage``. A request line
is raised in consecutive cycles only while a second word of its kind is
queued, the word queues hold two entries, and a read command is kept from
pairing with a response whenever a write command stands behind it. The
slice's single output word then serves this mix at about four words in
five cycles. A repair of the output stage was tried in a worktree of its
own this round (three-entry word queues, a response offered first when
the two queued commands differ in kind, and some ten variants of the
offer rules). The best of them took the mixed stream to 2.041 cycles but
full load down to 95 to 96%, and none met both goals, so none was merged.
Both runs fail, and ``signoff/pending`` lists them with their figures,
together with coverage, mutants and the gate-level runs, which the
sign-off command cannot judge while a run fails.

``scripts/seeds.py`` now reads the same rows. A listed run's failures are
printed as open and do not fail the sweep, an unlisted failure still
does, and a listed run that passes at every seed fails it, so that its
row must be removed. Both bad inputs were tried: with an empty list the
sweep failed (10 of 12 runs passed), and with ``test=idle`` listed it
failed with the message to remove that row.


5. Response wait
================

The slot table picked the next response of each kind (``zero_first``,
``staged_first``) by lowest slot index, so a response in a high slot
waited as long as lower slots kept producing responses. Commit
``a782a5c`` starts each search above the slot offered last and wraps, and
the offered slot register keeps its value while nothing is ready, so that
it serves as the pointer.

The workload run now times every response of its full-load windows and of
20,000 cycles of reads alone, and fails above 600 cycles.

===========================================  ===========  ===========
Longest response wait (workload run)         ``87a0abd``  ``a782a5c``
===========================================  ===========  ===========
Reads alone, 20,000 cycles                   1,727        425
Full load, four windows                      5,597        2,799
===========================================  ===========  ===========

At full load the long waits are responses without data (write responses,
reads of invalid lines) that stand ready for 2,000 cycles and more. A
probe of the slot table's ready flags put them behind the staged and
returned responses, which the output stage pushes first, while the
response port is busy in nearly every cycle. A trial that gave such a
response every other push in the output stage left the longest wait at
2,507 cycles and lowered full load to 97.98%, so it was not kept. The
bound of Interface section 8 (response port row) is therefore not
stated, and the miss stands in ``signoff/pending``.


6. Interface sentences
======================

Four sentences were added where the interface left an outcome open: when
a dropped return is counted (within 8 ``clk`` cycles of its transfer),
that an access opening within 8 ``clk`` cycles after ``rst_n`` rises may
be acknowledged without effect (and the integration notes start the
mapping order 8 cycles after the rise), that a ``ctl_req`` held high
through the control reset starts an access in the first cycle, and when
a write's response begins to wait. The last was read from the RTL and a
probe of the ``control`` run: the write's response is pushed into the
response queue 3 cycles after its command's grant (the most common delay,
and the shortest seen for a write's own response), and the count of seven
starts in the cycle after that, so up to three more write commands may be
granted first. No test checks the 4 cycles. The fifth sentence, the
longest time from acceptance to response at full load, waits for the
repair of section 5.


7. The slice built again
========================

Slice-E14 ran main's slice flow at commit ``a782a5c`` (the slot table of
section 5; the slice holds none of the other changes) from an empty build
folder on this machine, on 8 threads beside the other runs. It is the
first build of the slice from synthesis on a machine other than the one
that built slice-E11 to slice-E13. Its stages so far are set against
slice-E12's below.

=================================  ===============  ===============
Figure                             slice-E12        slice-E14
=================================  ===============  ===============
Setup after placement              +53.1 ps         +59.5 ps
Tree stage: setup, hold            +23.0, +8.0 ps   +19.0, +7.6 ps
Hold buffers, tree stage           4,506            4,401
Global route: first route setup    \-               -24.0 ps
Global route stage: setup, hold    -12.3, +5.7 ps   +3.7, +5.3 ps
Hold buffers, global route         1,143            202
Overflow                           0                0
Detailed route, first pass         18,390 (E13)     19,231
ECO, before repair: setup          -22.7 ps         -20.4 ps
ECO, after setup repair            +35.0 ps (E13)   +34.9 ps
ECO, hold buffers                  1,642 (E13)      1,907
=================================  ===============  ===============

Placement took 1,162 s, the tree 278 s and the global route 310 s. The
detailed route ended with 0 violations after eight passes (19,231, 3,128,
2,368, 44, 6, 5, 5, 0) in 91.7 minutes at a peak of 20.6 GB, against
40.4 minutes and seven passes for slice-E12 on the earlier machine. The
ECO added 1,917 cells and changed 4,422 nets, and its route of the
changed nets ended with 0 violations after eight passes (19,184 in the
first); the ECO took 84.9 minutes at a peak of 23.6 GB, and its routed
database read setup +1.7 ps and hold +7.5 ps.

Sign-off run slice-S19 (commit ``71af05c``, 6 jobs, 45 minutes beside
other runs) gave::

  SIGNOFF FAIL cls_slice (not signed off): 20 passed; failed: power, ir, drc, goals; open: bench, coverage, mutants, gatesim
  fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances ... : 23nm' at (106.22, 106.01) in cls_slice
  fail die_area_um2: 30007 (at most 30000)

Its check lines are in ``cls_slice/signoff_slice-S19.txt``, and its
figures, written to ``signoff.csv``, are set against slice-S18's below.

===================================  ====================  ====================
Figure                               slice-S18             slice-S19
===================================  ====================  ====================
Setup, func, SS / TT / FF            +16.1 / +191.7 /      +19.9 / +209.3 /
                                     +279.1 ps             +304.7 ps
Hold, SS / TT / FF                   +34.9 / +23.4 /       +29.8 / +17.9 /
                                     +10.1 ps              +7.5 ps
Clock slew, TT                       44.2 ps               45.1 ps
Port-register skew, SS               37.3 ps               37.2 ps
Cells from synthesis                 42,722                43,852
Die area                             29,848 um2            30,007 um2
Cell area                            7,073.75 um2          7,058.83 um2
Judged DRC markers                   0                     1 (V1.S.2)
Gate-level runs                      24 of 24              20 of 24
===================================  ====================  ====================

The marker is the corner-to-corner V1 spacing that round 10 traced at the
top: the slice's detailed route keeps the router's 18 nm V1 spacing,
while the top's route has kept 23 nm since commit ``aa3c685``, and trial
slice-V1 showed the slice routing clean with that rule. The die grew with
the 1,130 cells that synthesis added, mostly the slot table's two
searches in turn, since the floorplan sizes the die from the cell count.
Power and IR take the workload run's activity on the final netlist, and
that run fails its throughput checks there as on the RTL, so neither
could be judged; the four gate-level items that fail are workload and
rates on the synthesized and on the final netlist, each from all four
starts, with the same figures as on the RTL. Every one of these stands in
``signoff/pending`` now; the run itself was made before the rows for
drc, goals, power and ir were added, so its verdict is FAIL rather than
OPEN. The layout pictures in ``cls_slice/`` were drawn again from
slice-E14.


8. Trial top-P: one global route with no repair
===============================================

The top's global route stage stalls in every repair after its first
route (round 12 record, section 3), and the next attempt named there is
to route once and repair on the detailed route's extraction. Trial top-P
is the first step: the top's flow of commit ``731928b`` in a worktree of
its own, from an empty folder on this machine, with the repair section
of the global route stage removed. It ran on views of the placed slice
of the previous RTL (the slice to placement and its views took 29
minutes), at 6 threads beside the other runs.

==========================  ==================  ===========================
Stage                       Time                Result
==========================  ==================  ===========================
Synthesis                   101 s
Floorplan, power grid       14 s, 330 s
Placement, scan             671 s, 105 s
Tree                        445 s               setup -173.6 ps (TNS
                                                -112,706 ps), hold +8.7 ps
First global route          100.2 min           0 overflow, 2.79 m of wire,
                                                setup -116.5 ps (TNS
                                                -69,618 ps), hold -39.3 ps
==========================  ==================  ===========================

The route put 40.6% of M2's tracks to use, 36.0% of M4's and 38.3% of
M6's, against 8.2% of M7's, as in top-N. The first route took twice
top-N's 51.2 minutes, on fewer threads and beside the slice's build. Its
slew figures are not usable: the placed slice has no clock tree, so its
view gives the clock pin the load of every flop, and the slices' clock
pins read 744 ps. Top-P was not routed in detail, because the top's
detailed route (26.5 GB in round 12) would have run beside the slice's
detailed route and ECO (20 to 24 GB) on 47 GB.


9. Continuous integration
=========================

CI ran on a clean clone of commit ``f7dd928`` with an empty HOME, beside
slice-E14's detailed route, and passed in 32 min 2 s. Its seed sweep
reported ``OPEN seeds: 80 of 96 runs passed at seeds 1 to 8, 16 failed as
listed``, and both levels' RTL checks ended ``SIGNOFF PARTIAL`` with
bench, mutants and coverage open. The clone of commit ``b8cd5cb`` before
it failed: ``core_reset`` failed at seed 4, where the new sweep let
``rst_n`` fall at the very time of a ``clk`` edge and the bench's per-edge
port check sampled ``req_ready`` before its asynchronous clear had acted.
Commit ``f7dd928`` leaves that edge to the quarter-cycle check, which
every fall meets.


10. Still open
==============

- The acceptance of mixed traffic (section 4) and the response wait at
  full load (section 5). Until both runs pass, coverage, mutants and the
  gate-level runs cannot be judged on main's RTL.
- The fifth interface sentence, the bound on the time from acceptance to
  response, waits for the repair of section 5.
- The top on main's RTL: not built, routed or signed off. Top-P is a
  trial on the previous RTL and stopped after its first global route.
  The sign-off command's crossing check needs the top's final database,
  so the changed crossing entries of section 2 have not been judged.
- The remaining window of the control port (section 2), by reasoning.
- The slice on main's RTL: the V1.S.2 marker, the die area and power and
  IR (section 7).
- The power reports by load, since the workload run's window changed,
  and the quarter-load run, which keeps the old mix.
- Every item of the round 12 record's list that this round did not touch.
