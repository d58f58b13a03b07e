=========================
Mutant check of the bench
=========================

1. Verdicts
===========

The mutant check of ``signoff run --only mutants`` was run on the top
(``spurge_cls``) and on the slice partition (``cls_slice``, mutants in
``dut.u_slice0``), with the default draw, before and after the bench changes
of section 3. The counts are given in the table below. Mutants that the check
proved equivalent are replaced and left out of the counts. A hung run counts as
caught.

==========  =======  ==============  =============  ========
Level       Draw     Before          After          Bar
==========  =======  ==============  =============  ========
spurge_cls  all      27 of 30        28 of 30       26 of 30
spurge_cls  control  16 of 20        18 of 20       14 of 20
cls_slice   all      26 of 30        27 of 30       26 of 30
cls_slice   control  18 of 20        19 of 20       14 of 20
==========  =======  ==============  =============  ========

With no mutant, all twelve runs pass at both levels. Together they take 12.8 s
in the top's mutant build and 9.5 s in the slice's (the longest is
``test=idle`` at 2.7 s).

The mutants that the new checks catch are listed in the table below.

======  ==========  ==============================================  ===============
Number  Level       Mutant                                          Caught by
======  ==========  ==============================================  ===============
14      spurge_cls  ``!control_access`` inverted in ``wait_count``  ``test=rates``
90      spurge_cls  ``~|busy_q`` stuck at 1 in ``all_clear``        ``test=control``
98      spurge_cls  ``rsp_req`` stuck at 1 in ``cmd_req_next``      ``test=control``
17      cls_slice   bit 43 of the ``buddy1`` decode stuck at 0      ``test=cases``
95      cls_slice   ``count == 0`` stuck at 0 in ``bypass``         ``test=rates``
======  ==========  ==============================================  ===============


2. Survivors
============

Every mutant that survives was traced in the RTL. Mutants 26, 31, 96, 93, 103
and 2 change nothing at the ports. Mutants 0 and 18 move only timing that the
specification leaves open.

**26, top, pointer bank write data bit 75.** Bit 75 of a pointer row is bit 0
of the reserved field of the fifth entry. Classify reads only ``valid``,
``size``, ``frame`` and ``granule``, and the page loop writes the row back
with the bits it read. The only reader of the reserved field is an assertion,
which the mutant flow removes.

**31 and 96, slot status with one mask bit inverted.** The status of a slot
is set to OK by classify and by the grant of its write command, and to the
loop's result when the loop answers. Under either mutant the flop is also set
to OK at every other enabled edge, the offer of the free slot included. The
only status other than OK is NOSPACE. It is written by the loop together with
the answer, and the slot is released after that response with no classify or
write grant in between. Every use of the slot therefore starts from OK and
reads the same value as in the design.

**93, top, ``~ctl_reset_n`` stuck at 0 in the access gate.** The address and
data registers of the control port then miss one ``ctl_clk`` edge, the first
edge of a control reset that meets an open request. ``request`` falls at that
edge, so the next edge loads the registers again while the reset is still
low. The core takes these registers only when its sequencer is idle and
``request_sync`` rises, which is never inside that one cycle, because a new
access starts only after the previous acknowledge has fallen. The requester
holds the pins until the reset in any case.

**103, top, the ``ACCESS_DRAIN`` match inverted for ``window_update``.** The
window base is written one cycle late, in the release cycle that follows the
drain, because ``clear_count`` still reads 3 there. ``drain_hold`` falls at the
same edge and ``req_ready`` comes from a flop, so the first request after the
drain is accepted a cycle later and checked against the window a cycle after
that. ``all_clear`` cannot fall in the release cycle, because no request was
accepted and no slice is busy.

**2, slice, the return buffer's gate enable stuck at 1.** When the original
enable is low, both entries are empty, no return arrives and ``dropped`` is
0. Every flop under the gate then loads its present value, and the mutant
only clocks the gate more often.

**0, slice, ``init_done`` inverted.** The top's sequencer sees the init of
the page as finished while it is still running, and the ``PAGE_INIT`` write
is acknowledged before the init has written its rows. The init is already an
entry of the slice's request queue, ahead of every later request, and the
lookups behind it wait until its last row is written. Every request accepted
after the acknowledge therefore still finds the page initialized, which
``init_again.case`` checks. The specification puts no lower bound on the
acknowledge.

**18, slice, ``second_valid`` stuck at 0.** The output stage no longer reads
the staging data of the second write command ahead. After a held
``mcmd_ready`` is released, one slice then sends write commands one every
2 cycles instead of 2 every 3 cycles. Results, ordering and the throughput
figures of the specification do not change. The specification states no
command rate for one slice, so a check here would hold the design to a
figure that it does not give.


3. Bench changes
================

The bench and the cases gained the checks listed in the table below. Each
check takes its limit from the specification.

==========================  ============================================================
Run                         Check
==========================  ============================================================
``test=rates``              Uncontended reads reach the command port in at most 9 cycles
                            from the accepting edge (7, or 8 after an odd cycle, from
                            the port register)
``test=rates``              The throughput figures meet their goals: ``alloc_rate_pct``
                            >= 99.5, ``page_loop_cycles`` <= 6 and
                            ``slice_interval_cycles`` <= 2.01
``test=rates``              A ``DIR_BASE`` read against reads at one a cycle over the
                            four slices takes at most 17 core cycles and one
                            ``ctl_clk`` period more than the same read with no traffic
``test=control``            In each slice in turn, with write commands held at
                            ``mcmd_ready`` and the slice's response held behind a
                            router response at ``rsp_ready``, the slice sends at least
                            seven write commands once the memory takes commands again
``test=control``            A ``DIR_BASE`` write posted in that state is acknowledged
                            only after those write commands have left
``test=cases``              ``buddy_merge.case``: a freed 16-byte block merges with its
                            free upper buddy, so the next 32-byte line takes the merged
                            block and the command address shows it
``test=cases``              ``init_again.case``: a page initialized a second time,
                            behind allocating writes in its slice, reads as invalid
                            after the acknowledge
==========================  ============================================================

Before these changes the read latency and the throughput figures were printed
but not compared with their limits. The only directory check was a bound of
200 cycles in ``test=control``, under traffic with 20% stalls. The router
leaves gaps in that traffic, and a control access that never forces one still
gets through in time.


4. Draw of the strip re-pipelining
==================================

The RTL of commits ``17eb5ef`` and ``c2b628d`` (words captured under their
slices, output queues, router gates on register state, ``init_done``
registered) changes the default draw, so the numbers below are those of the
new draw. ``signoff run signoff/spurge_cls.toml --only mutants`` was run on
the top before and after the bench change of commit ``592d21a``.

==========  =======  ==============  =============  ========
Level       Draw     Before          After          Bar
==========  =======  ==============  =============  ========
spurge_cls  all      26 of 30        26 of 30       26 of 30
spurge_cls  control  17 of 20        18 of 20       14 of 20
==========  =======  ==============  =============  ========

The bench change posts a ``DIR_BASE`` write while a slice keeps a write
command behind its own response at a full response port, and requires the
drain to wait for that command. It catches mutant 90 (``~|busy_q`` stuck at 1
in ``all_clear``). The six survivors were traced in the RTL:

**27, 32, 93 and 103.** These are the mutants 26, 31, 93 and 103 of the
earlier draw (section 2), on the same lines, and the reasons given there
hold unchanged.

**14, the reset copy of response stage 3 stuck released.** The stage's
``selected`` and ``held`` copies load ``grant & rst_n``. The grant is the
response arbiter's choice among the slices' ``rsp_req``, which each slice
clears at its first edges in reset, so with the stage's copy stuck the copies
still fall within the first cycles of reset, and the captured word is
cleared at the next edge, at which the gate is open on ``held``. A core reset
lasts at least 32 cycles (Spurge-CLS Specification, section 7.2), and the
response port is held in reset throughout, so no word of the stage reaches
``rsp_data``. No bench check was found that can tell the mutant apart at the
ports.

**24, ``slice_started[2]`` stuck at 0.** ``slice_settled[2]`` then stays 0, and
the clock gate of slice 2 stays open. Every register of the slice loads as
before, since each of its own gates and enables decides what it loads, so
nothing changes at the ports. The mutant shows only as clock power in an
idle slice; the bench, which runs on RTL and on netlists where the slice is
a macro, has no view of the slice's clock. The idle and quarter-load power
ratios (``make check-power``) judge that power, on netlists, outside the
mutant check.


5. Slice draw after the re-pipelined top
========================================

The output ports gained a port register and a three-entry queue, and each
slice's words are now captured under the slice before they cross the strip.
With the same draw in ``dut.u_slice0``, the slice's check then caught 23 of 30,
against 28 of 30 before. One new case (``buddy_pair.case``) brings it back to
24 of 30, which is still under the bar. The counts are given in the table
below.

==========  =======  ==============  =============  ========
Level       Draw     Before          After          Bar
==========  =======  ==============  =============  ========
cls_slice   all      23 of 30        24 of 30       26 of 30
cls_slice   control  18 of 20        18 of 20       14 of 20
spurge_cls  all      not run         26 of 30       26 of 30
spurge_cls  control  not run         18 of 20       14 of 20
==========  =======  ==============  =============  ========

The top's figures after the new case are those of section 4, with one of
the 26 caught by a hung run. With no mutant the bench passes all 16 items and
coverage passes.

**20, bit 40 of the upper row kept in a merge.** Bit 40 of the upper row is
the 16-byte block at granule 0 of frame 10. When the block at granule 2 is
freed while granule 0 is free, the pair merges and bit 40 must clear. Under the
mutant it stays set beside the whole frame, so the frame is handed out twice.
``buddy_pair.case`` fills frames 0 to 9 of page 8, splits frame 10 with two
16-byte lines, frees both and writes two 16-byte lines again. The second one
must land at granule 2, and the mutant puts it at granule 0. The bench reports
this line::

    unexpected memory write: address 02ad784280 mask 000000000000ffff tag 00 ...;
    nearest expected: request 52 (index 8): mask 00000000ffff0000 slice 0

The other new survivors were run against the design on ``test=workload``,
``rates``, ``control``, ``idle``, ``hazards`` and ``space`` with the same
seed, and the printed figures were compared. None changes a result, an order
that the documents fix or a stated bound.

**30 and 90, a ``pending`` term of the output stage or return buffer stuck at
1.** Either term feeds only the slice's ``active``, which opens the slice's
clock gate at the top. The slice clock then never stops. Every register of the
slice sits behind its own gate as well, except the cycle parity, which now
advances at every core edge instead of freezing while the slice sleeps. The
parity only decides whether a lookup or loop start waits one cycle for an even
cycle. In ``test=rates`` the 32 uncontended reads take 10 cycles each from the
accepting edge to the command on the design, and 9 or 10 under either mutant.
The specification allows 9 or 10 cycles from acceptance to ``mcmd_valid``
(Spurge-CLS Specification, section 5.1) and does not say which parity a slice
holds, so no bench check can tell them apart. The idle run is identical apart
from the simulation time.

**15, the return buffer's ``state[1] != EMPTY`` inverted in ``pending``.**
``pending`` is then high whenever entry 1 is empty, which in an idle slice is
mutant 90 again. It is low only with entry 0 empty and entry 1 taken, and
another term of ``active`` is high in every such cycle. A new entry raises
``check_valid``, which holds the slot table's ``refresh`` high in the next
cycle. A ready entry with entry 0 empty is offered to the output stage at
once, and either enters its response queue or waits while that queue is not
empty, and both hold the output stage's ``pending``. The case most likely to
expose it is two spurious returns back to back into idle slice 0: the second
drop sits in entry 1 with entry 0 already empty, and a ``dropped`` pulse that
outlived the clock would be counted again. A ``DROPPED`` check after that
burst was tried and passed under the mutant, because ``refresh`` keeps the
clock for the cycle that clears the pulse, so it was not kept.

**14, ``STAGE_LOADING`` left out of ``stage_has``.** A staging register that
is being loaded is then not counted as holding a word for one cycle. A write
command in that cycle is still at the head of the slice's command queue, whose
count keeps ``busy`` high, so no drain ends early. A response read back from
the staging buffer enters the response queue one cycle later, when the
register is full, and a zero response or a direct return may go ahead of it.
The sequence is as follows.

=====  ======================================  ======================================
Cycle  Design                                  Mutant
=====  ======================================  ======================================
n      Staged response fetched                 Staged response fetched
n+1    Register loading, response pushed       Register loading, nothing pushed
n+2    ``rsp_req`` high                        Register full, response pushed
n+3    Granted at the earliest                 ``rsp_req`` high
=====  ======================================  ======================================

Responses leave in any order, and a read response is only bound to follow the
return of its frame (Spurge-CLS Interface, section 3). In the runs above only
cycle counts and, in ``test=control``, the number of requests the generator
issued in its window differ.

Survivors 0, 2, 18 and 96 are unchanged and keep the reasons of section 2.


6. Idle slice clock and page init
=================================

Two statements of the specification give the bench port checks that tell
apart four of the slice's survivors (0, 15, 30 and 90) and one of the top's
(24). The bench cannot reach inside the design, so both checks judge timing
at the ports. They are listed in the table below.

==============  ====================================================  =============================
Run             Check                                                 Statement
==============  ====================================================  =============================
``test=rates``  An uncontended read to a slice that has already       Spurge-CLS Specification,
                served a read of the same series takes exactly 10     section 5.1
                cycles from the accepting edge to the command
every run       A ``PAGE_INIT`` write that starts an init takes at    Spurge-CLS Specification,
                least one ``ctl_clk`` cycle longer than the shortest  sections 2.3 and 3.3
                plain write (``DIR_INDEX`` or ``DIR_STATE``)
==============  ====================================================  =============================

**Reads after idle gaps.** An idle slice's clock stops with its phase held,
so reads that follow one another after idle gaps all take 10 cycles. A read's
lookup waits for an even cycle and the rest of its work takes a fixed number
of slice edges, so every read leaves its slice in the same phase. The first
read of each slice in the series follows allocating writes, which may leave
either phase, and is held only to the limit of 10. The series offers a read
only after the previous response has been taken and 4 to 7 further cycles
have passed. A probe of the slice clock gate in a local build, which is not
part of the bench, showed the gate of ``u_slice0`` closing 2 cycles after
the grant of a read command and 4 cycles after the grant of a response. Every
read of the series then reached the slice at least 7 cycles, and every return
at least 17 cycles, after its gate had closed. Mutants 15, 30 and 90 of the
slice keep ``active`` high in an idle slice, and mutant 24 of the top keeps
the gate of slice 2 open, so the cycle parity at each delivery follows the
gap instead. The run of slice mutant 30 reports::

    ERROR cycle 19118 (22482180): read to slice 0 after an idle gap took 9 cycles to the command, expected 10

**Page init acknowledge.** The ``PAGE_INIT`` write is acknowledged after the
slice has pulsed ``init_done``, and the init writes its rows over 16 cycles
before that pulse. A plain register write waits for no such work. Against
the shortest plain write of the run, the crossing of ``ctl_req`` may gain one
``clk`` cycle and the acknowledge may lose up to one ``ctl_clk`` cycle, so a
``PAGE_INIT`` takes at least floor(15 x 1.176 / 10) = 1 ``ctl_clk`` cycle
more. In the design, plain writes take 4 ``ctl_clk`` cycles and each of the
64 ``PAGE_INIT`` writes of ``test=rates`` takes 6. Slice mutant 0
(``init_done`` inverted) holds ``init_done`` high from the start of the init,
and 49 of those 64 writes are then acknowledged after 4 cycles and the rest
after 5. Accesses that a core reset meets, and ``PAGE_INIT`` writes with
``CORE_RESET_SEEN`` set, are not judged. The run of mutant 0 reports::

    ERROR cycle 1644 (1933100): PAGE_INIT of index 4 acknowledged after 4 ctl_clk cycles, expected at least 5

The mutant check was run with ``-j 4`` on commit ``0cf63b3`` before the
change and on the bench of commit ``6034d56`` after it. The counts are given
in the table below.

==========  =======  ========  ========  ========  ==================================
Level       Draw     Before    After     Bar       Newly caught
==========  =======  ========  ========  ========  ==================================
cls_slice   all      24 of 30  27 of 30  26 of 30  0 (``test=space``), 15 and 30
                                                   (``test=rates``)
cls_slice   control  18 of 20  19 of 20  14 of 20  90 (``test=rates``)
spurge_cls  all      26 of 30  27 of 30  26 of 30  24 (``test=rates``)
spurge_cls  control  18 of 20  18 of 20  14 of 20
==========  =======  ========  ========  ========  ==================================

With no mutant, ``--only design,bench`` passes at both levels (15 and 16
bench items). The twelve runs simulate 442 us together, as before, so the
bench takes the same time. The pending row of the slice's mutant check was
removed.

The survivors left at the slice are 2, 14, 18 and 96, and at the top 14, 27,
32, 93 and 103, whose reasons are those of sections 2 and 4. For the slice
they are as follows.

**2 and 96.** Neither changes a register's value or a port (section 2).

**14, ``STAGE_LOADING`` left out of ``stage_has``.** A staged response enters
its queue one cycle later (section 5). Responses leave in any order
(Spurge-CLS Interface, section 3), and no document bounds the time from a
read's return to its response.

**18, ``second_valid`` stuck at 0.** Write commands leave a slice one every
2 cycles instead of 2 every 3 after a held ``mcmd_ready`` is released. The
specification states no command rate for one slice (section 2).

The new checks were also run on the design with seeds 1 to 40 in all twelve
runs, and neither fired. At other seeds than the default, however,
``test=control`` fails at 13 of the 40 seeds and ``test=ctl_reset`` at 2, with
the bench before this change as well. A read response is lost and a later
response carries the tag of a request that has already been answered, for
example at seed 8, where the read of tag 47 to slice 2 gets no response::

    ERROR cycle 17608 (20706420): response with tag 12 and status 0, but no request with that tag is outstanding

The cause was not traced then. It is a tag write into a held staging slot,
traced and fixed in the run record Response Tag Overwritten in a Full Slice.
The gate-level runs were not repeated with the new checks.


7. Output word after the slot table fix
=======================================

With the slot table fix of commit ``fdb95b3``, the top's check caught 25 of 30
mutants of its draw against a bar of 26. Mutants 6, 9 and 99 had been caught
by ``test=control`` only because their timing let the slot table fault show.
Mutants 6 and 99 sit in the turn-taking of write commands and responses at a
slice's output word (Spurge-CLS Specification, section 3.2, and Spurge-CLS
Interface, section 8, row "Response and commands of one slice"). The check
added to ``test=control`` is given in the table below.

================  ==================================================  ============================
Run               Check                                               Statement
================  ==================================================  ============================
``test=control``  In each slice in turn, a read of an invalid line    Spurge-CLS Specification,
                  answers while the response port is full of other    section 3.2 (a response that
                  responses and ``rsp_ready`` is low. Three           has raised ``rsp_req`` keeps
                  allocating writes accepted after it send no write   the stage until it is
                  command until ``rsp_ready`` rises                   granted)
================  ==================================================  ============================

Mutant 6 inverts ``rsp_req & ~rsp_grant`` in the logic of ``cmd_req_next``
of slice 0. The held response then gives its word up to the write commands
behind it, and the run of mutant 6 reports::

    ERROR cycle 24963 (29357076): slice 0 sent 3 write commands while its raised response waited, expected none

On the design the check saw no write command in any slice at seeds 1 to 8 of
``test=control``, and mutant 6 fired it at every one of those seeds.

**A seven-write check was tried and not kept.** The documents state that a
response gets the output word after seven write commands in a row, so that a
requester holding ``rsp_ready`` low stops a slice's write commands after seven
more. A run was built in which every slice had twelve write commands queued
behind reads that filled the command port, with the response port full and
``rsp_ready`` low, and each slice was required to send exactly seven once the
memory took commands again. The design itself fails that check, so it was
removed. Slices 0, 1 and 2 sent eight write commands and slice 3 sent six.
A probe of the output stage in a local build, not part of the bench, showed
the cause for slice 0. The eighth write command is requested in the cycle
of the seventh grant, while ``write_run`` still reads 6, and it keeps the
word until it is granted.

========  ===============  ===============  ==============================
Time, ns  ``write_run``    ``cmd_grant``    ``rsp_req`` in the next cycle
========  ===============  ===============  ==============================
28824     6                1                0
28828     7                1                1
========  ===============  ===============  ==============================

A slice alone at the command port gives up earlier. Its staging reads supply
two write commands every three cycles, and in the gap the waiting response
finds no write command beside it and takes the word. In a version of the
test that served one slice at a time, each slice sent three. The design
therefore holds neither bound of the documents at the ports. The count of eight
departs from the specification and is left to a change of the RTL or of the
specification, which this bench change does not make.

The mutant check was run with ``-j 2`` on an export of commit ``f98326c``
before the change and on the working tree with this change after it. The
slice was run only after the change. The counts are given in the table below.

==========  =======  ========  ========  ========  ===============================
Level       Draw     Before    After     Bar       Newly caught
==========  =======  ========  ========  ========  ===============================
spurge_cls  all      25 of 30  26 of 30  26 of 30  6 (``test=control``)
spurge_cls  control  17 of 20  17 of 20  14 of 20
cls_slice   all      not run   27 of 30  26 of 30
cls_slice   control  not run   19 of 20  14 of 20
==========  =======  ========  ========  ========  ===============================

With no mutant, ``--only lock,design,bench`` passes at both levels (15 bench
items at the slice and 16 at the top), and ``make seeds`` passes all 96 runs
at seeds 1 to 8. ``test=control`` simulates 31 us against 30 us before. At the
top the check reports that nothing fails under the pending row of its mutant
check any more. The survivors of the slice are 2, 14, 18 and 96, as in
section 6. Those of the top are 9, 14, 27, 32, 93, 99 and 103, where 14, 27,
32, 93 and 103 keep the reasons of sections 2 and 4.

**99, ``rsp_req`` stuck at 1 in the same term of slice 3.** The mutant
shortens the run of write commands that a slice sends ahead of a held
response. In the seven-write test slice 3 sent two, against six in the
design, and every request was still answered once ``rsp_ready`` rose. A check
of that length would need the bound that the design does not keep, so
mutant 99 survives until the count of seven is settled in the RTL or in the
specification.

**9, ``spare_want[1]`` stuck at 0 in the return buffer of slice 3.** Entry 1
of the buffer no longer drains on its own into the staging buffer. It still
leaves through the output stage, by the forced drain when both entries are
taken, or as a dropped return, so no return is lost and every response
carries the same data. The buffer only stays full for longer, and the slice
then refuses requests in cycles where the design would accept them. The
specification states when the slice refuses requests but not how soon the
buffer empties, and the bench cannot see the buffer at the ports, so no
check was tried.


8. Registered grant
===================

The RTL of the registered grant (run record Registered Grant) changes the
output stage and the arbiters, so the draw moved at both levels.
``make check-rtl JOBS=4`` ran the lock, design, bench and mutant checks at both
levels on that RTL, with no bench change. The counts are given in the table
below.

==========  =======  ==========  ========
Level       Draw     Caught      Bar
==========  =======  ==========  ========
cls_slice   all      26 of 30    26 of 30
cls_slice   control  17 of 20    14 of 20
spurge_cls  all      26 of 30    26 of 30
spurge_cls  control  16 of 20    14 of 20
==========  =======  ==========  ========

``make coverage JOBS=4`` on the same RTL reached 615 of 620 lines (99.2%) and
274 of 278 branches (98.6%) at the slice, and 1,016 of 1,025 lines (99.1%) and
451 of 458 branches (98.5%) at the top, against 90% each.

The survivors are listed in the table below. Those marked new sit in logic
that this change added or rewrote.

======  ==========  ========================================================  =====
Number  Level       Mutant                                                    New
======  ==========  ========================================================  =====
2       cls_slice   ``ret_valid`` stuck at 1 in the return buffer's gate
                    enable
17      cls_slice   ``~stage_free[1] & ~stage_is_command[1]`` inverted in     yes
                    ``response_held``
18      cls_slice   ``stage_state[k] == STAGE_LOADING`` stuck at 0 in
                    ``stage_has``
23      cls_slice   ``second_valid`` of the command queue stuck at 0
92      cls_slice   ``command_write_behind`` stuck at 1                       yes
99      cls_slice   ``count == 5'd0`` stuck at 0 in the command queue's
                    ``bypass``
100     cls_slice   ``classify_mask[33]`` inverted in the slot table
9       spurge_cls  ``spare_want[1]`` stuck at 0 in the return buffer of
                    slice 3
14      spurge_cls  reset copy of response stage 3 stuck released
27      spurge_cls  ``write_data[75]`` of pointer bank 0 inverted
32      spurge_cls  ``written_mask[25]`` inverted in the slot table of
                    slice 1
93      spurge_cls  ``~ctl_reset_n`` stuck at 0 in the control port's gate
96      spurge_cls  ``rsp_turn_last`` stuck at 1 in slice 3                   yes
103     spurge_cls  ``if (drained)`` inverted in ``window_update``
105     spurge_cls  ``response_waits`` stuck at 0 in ``seventh_pending`` of    yes
                    slice 0
======  ==========  ========================================================  =====

Mutants 96 and 105 change only how many write commands leave ahead of a
waiting response. With 96 every refused response keeps the word, so a slice
may stop after fewer than seven, and with 105 a response may be offered while
the seventh write command still waits for its grant. The bench checks at
least seven only where the response port has room, so a check of the count
of seven (Spurge-CLS Interface, section 8) would be needed to catch them.
Mutant 92 makes the word behind every offered command count as a write, so a
read command and a response are no longer offered together in that case.
Mutant 17 lets a second staging register take a response while a write
command waits. Both change only when words leave, which the bench does not
bound. The other survivors sit in logic that this change did not touch.
Those on the places traced in sections 2 to 7 (the return buffer's spare
request, the reset copy of a response stage, the control port's access gate,
``window_update``, ``second_valid`` and ``STAGE_LOADING`` in ``stage_has``)
keep the reasons given there, and the rest (slice 2, 99 and 100, top 27 and
32) were not traced.


9. Count of seven
=================

The bench now checks how many write commands a slice sends while one of its
responses waits (Spurge-CLS Interface, section 8, row "Response and commands
of one slice"). Every case runs in ``test=control``. One read of each slice
is parked in the command port with ``mcmd_ready`` low and its return held,
and five router answers fill the response port with ``rsp_ready`` low, so no
word of any slice is on its way to a port. The sending slices then form their
write commands and answer a read of an invalid line, whose response waits
behind them. Every write command that a sender sends after ``mcmd_ready``
rises, until that response leaves, was granted while the response waited.
The cases are listed in the table below.

=================  ===========================================================
Case               Check
=================  ===========================================================
Exactly seven      Ten write commands formed in each sender and no request
                   after the response. Each sender sends exactly seven and no
                   more until ``rsp_ready`` rises, with slices 0 to 3 alone,
                   slices 0 and 1, slices 2 and 3, and all four sending
Early turn         Three formed in each sender, and six more sent 60 cycles
                   after ``mcmd_ready`` rises. Each sender sends exactly three,
                   alone and with all four sending
Free port          The same ten with ``rsp_ready`` high, one, two and four
                   slices sending
Stalls             Four rounds with random senders, 0 to 10 formed and up to
                   14 in all, and ``mcmd_ready`` low in half of the cycles
Bound of seven     In every case, the eighth write command of a sender before
                   its response leaves fails the run at once
=================  ===========================================================

With the response port free, the response leaves in the first cycle in which
its slice offers no write command, after 2 write commands with one slice
sending and after 1 or 2 with more. Responses are offered in every cycle
without a write command (Spurge-CLS Specification, section 3.2, rule 4), and
the exact count of seven applies only while the port refuses the response,
so those cases judge the bound alone. In the stalled rounds every sender sent
the smaller of seven and the number formed, at seeds 1 to 16.

Each check was shown to fail on an edited copy of ``cls_output_stage.sv``
in the build folder, built with the bench of commit ``09dcb2b`` and run on
``test=control`` at seed 1. The RTL in the repository was not changed. The
results are given in the table below.

==============  ================================================================
Copy            Result
==============  ================================================================
Count to eight  Limits 8 and 7, with the design's own assertion on the eighth
                grant removed, as the mutant flow removes assertions. Every
                sender sends all ten, and the bound fails at each eighth write
                command
Count to six    Limits 6 and 5. Every sender sends six, 12 errors
No early turn   ``rsp_turn`` tied to 0. Each sender sends seven of three formed
                and six later, and the check of section 7 fails as well
Mutant 105      ``seventh_pending`` without ``response_waits`` in every slice.
                Passes, as the design does
==============  ================================================================

The runs reported, for example::

    ERROR cycle 25179 (29609916): slice 0 sent write command 8 while its response waited at a full response port, at most 7 allowed
    ERROR cycle 25423 (29898036): slice 0 sent 6 write commands while its response was held (10 formed ahead of it, 0 later), expected 7
    ERROR cycle 28488 (33502476): slice 0 sent 7 write commands while its response was held (3 formed ahead of it, 6 later), expected 3

``make check-rtl JOBS=2`` ran the lock, design, bench and mutant checks at
both levels on commit ``b95e369``, and all passed. Commit ``09dcb2b`` alone
gave the same counts. The counts before the change are those of section 8.
They are given in the table below.

==========  =======  ========  ========  ========  ===============================
Level       Draw     Before    After     Bar       Newly caught
==========  =======  ========  ========  ========  ===============================
cls_slice   all      26 of 30  26 of 30  26 of 30
cls_slice   control  17 of 20  17 of 20  14 of 20
spurge_cls  all      26 of 30  26 of 30  26 of 30
spurge_cls  control  16 of 20  17 of 20  14 of 20  96 (``test=control``)
==========  =======  ========  ========  ========  ===============================

Top mutants 6, 18, 20 and 97 were caught in the first of the two runs and
hung in the second, on a loaded machine. Both count as caught.

Mutant 96 (``rsp_turn_last`` stuck at 1 in slice 3) keeps every refused
response, so slice 3 stops early. Its run reports::

    ERROR cycle 26792 (31507980): slice 3 sent 3 write commands while its response was held (10 formed ahead of it, 0 later), expected 7

**105, ``response_waits`` stuck at 0 in ``seventh_pending`` of slice 0.**
The response is then offered in the cycle after the seventh write command is
offered, before that command's grant. It changes a result only when the
seventh command is refused in that cycle. With the response port full the
response is refused as well, does not keep the word, and the seventh command
is offered again, so the count stays at seven. With room in the port the
response may leave after six, which the design also does whenever its slice
has no write command ready. The slice's ports do not show when a response
begins to wait, so no check at either level's ports can count the grants
since then, and the mutant survives.

The other survivors keep the reasons of section 8. Slice mutant 99 (``count
== 5'd0`` stuck at 0 in the command queue's bypass) is not a mutant of the
count of seven and was not traced. With no mutant, ``test=control``
simulates 42 us against 31 us before and takes about 1 s. ``make seeds``
passed all 96 runs at seeds 1 to 8. ``make coverage JOBS=2`` passed with the
figures of section 8, 615 of 620 lines and 274 of 278 branches at the slice
and 1,016 of 1,025 lines and 451 of 458 branches at the top. Both ran
on commit ``cca8a94``, in which a sender with no response found waiting
fails the run, so that the bound cannot lapse unseen. The mutant check was
not repeated on it.
