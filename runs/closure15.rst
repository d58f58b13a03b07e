=====================================
Closure 15: Response Order and Offers
=====================================

This round found the cause of the long response waits at full load, paired
write commands with responses without data on the slice's output word, and
let the arbiters serve the fullest slice first. The mixed stream to one slice
and the wait bound now pass at every seed, and full load passes at six seeds
of eight. The slice was built again on the new RTL with clock buffers kept
near the supply straps, and passed sign-off (slice-S21).


1. Runs
=======

The runs of this round are listed in the table below.

==========  =================================================  ==========
Run         What                                               Commit
==========  =================================================  ==========
slice-E16   main's RTL, clock buffers within reach of the      ``4ba69b5``
            straps, from the tree stage; its build was
            stopped in the detailed route when the new RTL
            was ready, but the route ran on (section 7)
slice-E17   the new RTL, from synthesis                        ``4740033``
slice-S21   sign-off of slice-E17                              ``a2c3fc5``
==========  =================================================  ==========


2. Response wait
================

The slot table offers the output stage one response without data and one
staged response, each chosen in turn by slot index. Main's table moved each
offer on to the next ready slot in every cycle, whether or not the output
stage took the one it offered. A response was therefore taken only if it
happened to be on offer in a cycle in which the stage had room, and with many
staged responses ready the same few slots could win again and again. At full
load a staged response waited up to 2,799 cycles. With the offer held until
it is taken, and the search going on from the slot after it, the slots are
served in turn. That change alone (setting ``sticky`` in the trials below)
brought the longest wait to 654 to 699 cycles at seeds 1 and 2, and with the
changes of section 3 the longest wait at seeds 1 to 8 is 399 to 535 cycles,
against the bound of 600. Reads alone at full rate wait at most 185 to 236
cycles.


3. Offer and arbitration trials
===============================

``runs/closure15/offer_trials.patch`` applies to commit ``4ba69b5`` and adds
plusarg settings to the output stage, the slot table and the arbiters, with
main's behaviour at their defaults. The settings are described in the table
below (``policy`` 7 and ``return`` are those of ``runs/closure14.rst``,
section 4).

=====================  =======================================================
Setting                Rule
=====================  =======================================================
``policy=9``           as main, and a write command is offered beside a
                       response without data; the top clears ``dout`` on the
                       response bus for such a response
``policy=10``          as 9, with policy 7's held-back read
``policy=11``          with ``exact=1``: both lines whenever ``dout`` allows,
                       writes first on a conflict up to ``writes``
``policy=13``          as 11, a response straight from the return buffer
                       first on a conflict
``exact=1``            the slice raises a line whenever it holds a word and
                       tells the arbiter whether a second stands behind it,
                       and the arbiter skips a source granted in the last
                       cycle that has no second word
``sticky=1``           the slot table holds an offered slot until it is taken
``press=1``            the arbiters grant only among offers of the highest
                       level, a level for every ``press_free`` threshold of
                       free slots that the slice is below
=====================  =======================================================

Each setting ran ``rates`` and ``workload`` on a Verilator build of the patched
bench. The mixed-stream interval, the worst full-load window and the longest
wait are given below (goals 2.01 cycles, 99.5% and 600 cycles).

=========================================  ======  ==============  ==================  ============
Setting                                    Seeds   Mixed interval  Full load, worst %  Longest wait
=========================================  ======  ==============  ==================  ============
main                                       1, 2    2.199, 2.206    98.49, 98.56        2,205, 2,799
``policy=9``                               1, 2    2.110, 2.114    98.90, 99.01        1,984, 2,129
``policy=9 return=1``                      1, 2    2.010, 2.038    98.83, 99.06        1,856, 1,890
``policy=11 exact=1 return=1``             1, 2    2.016, 2.062    98.43, 99.05        2,030, 2,245
``sticky=1``                               1, 2    2.237, 2.238    98.01, 98.21        654, 699
``policy=10 return=1 sticky=1``            1, 2    2.000, 2.001    98.55, 98.96        593, 611
as above, ``press=1`` at 32 free           1, 2    2.000, 2.001    99.39, 99.41        476, 500
as above, at 48, 32 and 16 free            1 to 4  2.000 to 2.001  99.47 to 99.55      433 to 529
``policy=11 exact=1``, otherwise as above  1 to 4  2.024 to 2.052  99.60 to 99.89      565 to 635
``policy=13 exact=1``, otherwise as above  1 to 4  2.044 to 2.062  99.56 to 99.72      605 to 672
=========================================  ======  ==============  ==================  ============

Pairing a write command with a response without data gained half a point of
full load. Serving the fullest slice first gained another half. Under plain
round robin a slice's share of a port that is busy in nearly every cycle
stays a quarter however many of its slots are taken, so the slice that drew
more requests in a window filled its 64 slots and stopped acceptance for all.
Exact offers (``exact=1``) met full load at four seeds, but missed the mixed
stream by up to 0.05 cycles and the wait bound at two seeds. The settings of
the row with three thresholds were written into the RTL without plusargs.


4. The new RTL
==============

Commit ``4740033`` holds the rules below.

- The slot table's offers stay on a slot until it is taken.
- A write command is offered beside a response without data, and the top
  clears ``dout`` on the response bus when the new slice output
  ``rsp_has_data`` is low. Such a response is outside its turn, also while it
  is kept after a refusal, so that it stops no write command.
- A read behind an offered write is held back a cycle while a response can
  go, unless the slice's last command offer was refused.
- A return enters the response queue whenever the queue has room.
- Each slice reports ``pressure`` (0 to 3, at 48, 32 and 16 free slots) from
  a free-slot counter, which an assertion holds equal to the free flags.
  Both arbiters grant among the offers of the highest pressure, least
  recently granted first. A source refused 32 times since its last grant
  counts as pressure 3, and the router's own responses always do.

The bench results of the commit at seeds 1 to 8 are given below, from a
Verilator build of the bench (``scripts/seeds.py``, 96 runs). Every other run
passed at every seed.

======  ============================  ==============  ============  =============
Seed    Full-load windows, %          Longest wait    Reads alone   Mixed stream
======  ============================  ==============  ============  =============
1       99.64, 99.64, 99.61, 99.80    501             197           2.001
2       99.72, 99.56, 99.67, 99.58    399             218           2.000
3       99.78, 99.60, 99.67, 99.57    436             217           2.000
4       99.72, 99.78, 99.57, 99.53    535             200           2.000
5       99.53, 99.60, 99.62, 99.61    440             213           2.000
6       99.64, 99.61, 99.69, 99.52    442             185           2.000
7       99.49, 99.52, 99.47, 99.71    431             236           2.000
8       99.57, 99.38, 99.70, 99.48    423             188           2.000
======  ============================  ==============  ============  =============

The probe of ``runs/closure14.rst``, section 3, was run at seed 8 from the
start of the first window to 140,000 ns (43,979 cycles, the four windows and
the short gaps between them). It counted 760 cycles with no response grant,
694 with no command grant and 187 with ``req_ready`` low. The slices refused the
router in 519 slice-cycles: the return buffer was full in 299, the request
queue in 189 (66 of them without a command credit), and other causes in 31. A
return that waits in the response queue holds one of the buffer's two
entries, so the next return fills it, and its forced drain takes the staging
buffer's port from a write request. No free staging slot stopped the router
in any of them.

The control test's case with a free response port now requires a response
without data to leave beside write commands that wait at a held command port.
On main's RTL, with the new bench, that case failed at seed 1 (the response
waited behind the commands). The sign-off command runs the workload at the
bench's default seed, where it passes, and allows at most twelve runs, so the
misses at seeds 7 and 8 stand in ``signoff/pending_seeds``, which the seed
sweep reads beside ``signoff/pending``.


5. Clock buffers at the straps
==============================

Commit ``4ba69b5`` moves every clock buffer farther than 1.5 um from a VDD
strap over its row to 1.0 um from it, before legalization
(``flow/common/strap_reach.tcl``), to remove the IR hotspot of slice-S20. In
slice-E16 the tree stage moved 98 buffers and ended at +20.3 ps of setup and
+7.1 ps of hold (slice-E15: +18.4 and +7.7), and the global route at +6.5
and +5.3 ps (slice-E15: +1.9 and +5.9). Slice-E16 was then stopped, and
slice-E17 carries the rule on the new RTL.


6. Bench, coverage and mutants
==============================

With the workload and the mixed stream passing at the bench's default seed,
the sign-off command's bench, coverage and mutant checks could be judged on
the new RTL for the first time since round 13. At commit ``4740033`` two
survivors lay in the new output-stage rules, each in one slice's instance: a
read never held back in slice 2, which the mixed stream to slice 3 alone did
not see, and a queued response without data never paired with a write in
slice 3, which left in its own turn anyway. Three more lay in the arbiters'
refusal counter, which no run reached. The bench now streams the mixed
traffic to each slice in turn, sends a read of an invalid line among ten
write commands leaving back to back with both ports free (its response must
leave with at most six of them passing, where the design gives 6, the
survivor 8 and the earlier rules 10), and opens a held response port on
three slices at pressure 2 and one at pressure 0 (the last must leave after
32 to 40 of the others' responses, where the design gives 36, a counter that
never fires 75 and one that counts idle cycles 4). Each survivor was applied
by hand to its one instance in a copy of the RTL and failed its run. The
command arbiter's counter is still not reached by any run.

The sign-off command's RTL checks at commit ``b77ce53``, before the last of
these tests, are given below.

==========  ====================  ====================  ======================  ======================
Level       Bench                 Coverage, lines and   Mutants, all            Mutants, control
                                  branches
==========  ====================  ====================  ======================  ======================
cls_slice   15 of 15 items pass   99.25%, 98.71%        29 of 30 (bar 26)       19 of 20 (bar 14)
spurge_cls  16 of 16 items pass   99.17%, 98.41%        26 of 30 (bar 26)       16 of 20 (bar 14)
==========  ====================  ====================  ======================  ======================


7. Slice-E17
============

Slice-E17 ran main's flow from synthesis on the new RTL (commit
``4740033``), on 8 threads. Its die is 175.014 x 171.180 um (29,959 um2),
and its scan stage stitched 7,900 flops into 15 chains of 494 and one of
490. The tree stage moved 79 clock buffers to their straps. Its stages are
given below, with the flow's own figures.

=========  ==================  ==========  ==========  ==========================
Stage      Time                Setup, ps   Hold, ps    Notes
=========  ==================  ==========  ==========  ==========================
place      21 min              +50.5       \-
cts        8 min               +16.2       +6.5        79 clock buffers moved
grt        15 min              -18.2       -13.4       0 overflow; repair read
                                                       +10.3 and +10.0 before the
                                                       incremental route
drt        83 min, 20.5 GB     \-          \-          clean after 8 passes
eco        102 min, 23.4 GB    -13.6       +9.9        1,536 hold buffers; route
                                                       clean after 8 passes
final      5 min               +5.8        +2.9        extracted
=========  ==================  ==========  ==========  ==========================

The worst setup paths run from ``cmd_grant`` to ``dout``'s drive registers.
The select of ``dout``'s source now waits for the offered command's write
bit, which follows ``cmd_grant`` through the command queue's head, ahead of
the 512-bit source select and the aligner. On the routed database the ECO's
setup repair took that path from -35.3 ps to -10.2 ps (295 endpoints) on
the global-route estimate, by resizing and threshold swaps. Extracted, the
final stage read +5.8 ps. Registering the write bits of both candidate
commands a cycle early would leave one select on ``cmd_grant``; it has not
been tried.

Slice-E16's detailed route, started before slice-E17 and not stopped with
its stage, went on to the end beside slice-E17's placement and tree stages,
which took longer for it (place 21 minutes against 15 in slice-E15). Its
routed database was overwritten by slice-E17's route.

CI passed on clean clones of commits ``b77ce53`` (28 min 40 s) and
``3d3697b`` (27 min 30 s) with an empty HOME, beside slice-E17's routes and
the sign-off RTL checks. Each seed sweep printed ``OPEN seeds: 94 of 96 runs
passed at seeds 1 to 8, 2 failed as listed``.


8. Slice-S21
============

Sign-off run slice-S21 (``signoff run signoff/cls_slice.toml -j 12
--record``, commit ``a2c3fc5``, on slice-E17) took 31 minutes on 12 threads
and ended as below. Its log is kept in ``runs/cls_slice/signoff_slice-S21.txt``.

::

    SIGNOFF PASS cls_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

A first run at commit ``3d3697b`` was stopped after its slack check found
nothing failing under the row ``cls_slice:slack``, which had been written
from the ECO's estimate. The row was removed in ``a2c3fc5``. The figures set
against slice-S20 are given below.

===============================  ==========================  ==========================
Figure                           Slice-S20 (slice-E15)       Slice-S21 (slice-E17)
===============================  ==========================  ==========================
setup, SS, TT, FF                +14.7, +173.3, +254.1 ps    +2.1, +203.3, +286.1 ps
hold, SS, TT, FF                 +45.1, +26.4, +12.0 ps      +23.7, +16.7, +4.9 ps
clock slew, TT                   40.9 ps                     45.2 ps
port-register skew, SS           37.8 ps                     36.6 ps
IR drop, VDD and VSS             0.701%, 0.691%              0.246%, 0.251%
power at full load, TT           36.68 mW                    36.37 mW
cells from synthesis             43,852                      44,136
cell area                        7,148 um2                   7,127 um2
gate-level runs                  not judged                  24 of 24
coverage, lines and branches     not judged                  99.25%, 98.71%
mutants, all and control         not judged                  29 of 30, 19 of 20
===============================  ==========================  ==========================

The worst drop now lies at ``sram_clock_buffer1`` (1.72 mV on VDD) and
``clkbuf_leaf_43_clk`` (1.76 mV on VSS), both within 1.5 um of a strap. The
worst setup path runs from ``cmd_grant`` to ``dout[146]``, the path of
section 7, and the worst hold at FF is on a scan input (+4.9 ps).


9. Still open
=============

- Full load misses 99.5% at seeds 7 and 8 (99.47% and 99.38%), mostly on
  full return buffers.
- The slice's setup margin is 2.1 ps at SS, at ``dout``'s source select.
- No run reaches the command arbiter's bound of 32 refusals.
- The design review's findings R33 to R35 (section 5 of the design review).
- The top has not been built on the new RTL. Its grant path gains two to
  three gate levels from the arbiters' level select.
- The quarter-load run keeps the old traffic mix, and the power reports by
  load have not been made again.
