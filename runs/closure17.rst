=========================================
Closure 17: Mixed Order and the New Slice
=========================================

This round mended the slice's acceptance of reads and class-changing writes
in random order, took the eight-entry request queue into the RTL, gave each
slice a seventeenth scan chain for the flops that it added, and built and
judged the slice again, which missed setup at SS by 18.3 ps. The top's global route stage was run to its end
for the first time on the top of round 16.


1. Runs
=======

The runs of this round are listed in the table below.

==========  =================================================  ==========
Run         What                                               Commit
==========  =================================================  ==========
top-QR2     the global route stage's repairs and incremental    ``501cabb``
            route from top-QR's first route
slice-E18   the slice from synthesis on the new RTL            ``9265445``
slice-S23   sign-off of slice-E18                              ``36be108``
top-AC      the top from synthesis on slice-E18's views,       ``830b43b``
            through its tree stage
==========  =================================================  ==========


2. Reads and writes in random order
===================================

A stream of reads and class-changing writes to one slice in random order
(each request a read or a write with probability one half) was accepted
every 2.024 to 2.088 cycles at seeds 1 to 8, against the goal of 2.01,
while the same requests strictly alternating took 2.000 to 2.001. Commit
``5705c82`` adds the stream to ``test=rates`` for each slice in turn and
fails it above 2.01.

The probe ``runs/closure17/probe_staging.sv``, bound into the slices of the
bench and run with ``+test=rates +seed=2 +probe``, counts the staging port's
use, the read returns and the output word over the stream to slice 1. Before
the change 378 of 514 returns were written into the staging buffer and read
back, and the single port was busy in 82.5% of the cycles. In a run of writes
the port then went to request data and write-command reads, the command
queue filled, and the lookup lost 32 issue cycles for want of a command
credit. A return was drained at once whenever the response queue held a
word not yet offered, and otherwise after one cycle without a place in it.

Commit ``93afb92`` keeps a return in its buffer until the response queue
takes it. It goes to the staging buffer early only while the response queue
is busy and the slice's last refused response offer lies less than 15
cycles back, which a four-bit counter in the output stage tracks. A full
buffer still drains one entry at once. At full load, where four slices share
the response port, returns thus still move aside early. With no early drain
at all, full load fell to 98.52 to 98.81% in the fast bench (four-entry
request queue, seeds 1 to 8). The probe's counts over the same stream are
given in the table below.

=======================================  ============  ============
Count, slice 1, seed 2                   ``501cabb``   ``93afb92``
=======================================  ============  ============
Cycles of the stream                     2,148         2,077
Returns arrived                          514           518
Returns straight to the response queue   136           267
Forced drains                            177           250
Early drains                             201           0
Response reads from the staging buffer   375           249
Staging port busy                        82.5%         73.2%
Issue cycles lost, no command credit     32            0
Output word idle with a word queued      367           310
=======================================  ============  ============


3. Full load and the request queue
==================================

The same commit takes the eight-entry request queue of the run record
Request Queue and Full Load into the RTL. With four entries the new drain
rule gave 99.41 to 99.58% at full load over seeds 1 to 8, so it does not
repair the misses at seeds 7 and 8 alone. Both streams and the full-load
figures of each seed are given in the table below, from the fast bench
of commit ``5705c82`` on the RTL of ``501cabb`` and on that of ``93afb92``.
The streams give the worst slice of each seed.

======  ==============  ==============  ==================  ==============
Seed    Random order    Alternating     Full load, worst    Longest wait,
                                        window              cycles
======  ==============  ==============  ==================  ==============
1       2.050 / 2.000   2.001 / 2.001   99.61 / 99.67%      501 / 498
2       2.064 / 2.000   2.001 / 2.000   99.56 / 99.66%      399 / 438
3       2.076 / 2.002   2.001 / 2.001   99.57 / 99.69%      436 / 391
4       2.064 / 2.000   2.000 / 2.001   99.53 / 99.68%      535 / 469
5       2.080 / 2.002   2.000 / 2.000   99.53 / 99.56%      440 / 466
6       2.088 / 2.001   2.000 / 2.000   99.52 / 99.71%      442 / 501
7       2.080 / 2.001   2.001 / 2.001   99.47 / 99.57%      431 / 512
8       2.056 / 2.002   2.001 / 2.000   99.38 / 99.70%      423 / 477
======  ==============  ==============  ==================  ==============

Each cell gives the old RTL, then the new. The bench's other figures are
unchanged (10 cycles from acceptance to ``mcmd_valid``, 6 a page loop,
allocating writes 100%). The workload rows of ``signoff/pending_seeds`` at
seeds 7 and 8 were removed.

Commit ``93afb92`` also mends R33 and R34 of the design review: the
``rsp_grant`` term of ``return_ready``, which changed no output, and two
comments that stated earlier rules.


4. Scan chains
==============

The slice's first placement on the new RTL stopped at its scan stitching::

    Error: place.tcl, 47 stitch_scan_chains: 8109 flops exceed 16 chains of 500

The request queue adds 207 flops, the drain counter 4 and the return buffer
loses 2, so the slice holds 8,109 flops against a capacity of 8,000 in 16
chains of 500. Commit ``9265445`` gives each slice 17 chains
(``SLICE_CHAINS``), so the top's ``scan_in`` and ``scan_out`` grow from 92
to 96 bits, the slices' chains take bits 0 to 67 and the top's own 68 to
95. The slice's placement and tree stages and the top's scan stage take
the chain count from the ports, and the floorplan check's targets are 17
and 96 chains.


5. Bench, coverage and mutants
==============================

The sign-off command's RTL checks (``--only
lock,design,bench,mutants,coverage``) ran at commit ``eb729d4``, with 16
chains. They are given in the table below.

==========  ===================  ===================  ====================  ====================
Level       Bench                Coverage, lines and  Mutants, all          Mutants, control
                                 branches
==========  ===================  ===================  ====================  ====================
cls_slice   15 of 15 items pass  99.25%, 98.73%       28 of 30 (bar 26)     18 of 20 (bar 14)
spurge_cls  16 of 16 items pass  99.17%, 98.41%       28 of 30 (bar 26)     17 of 20 (bar 14)
==========  ===================  ===================  ====================  ====================

The slice's survivors are 3 (``ret_valid`` stuck at 1 in the return buffer's
gate enable), 18 (``STAGE_LOADING`` stuck at 0 in ``stage_has``), 92
(``command_write_behind`` stuck at 1) and 99 (``classify_mask[33]``
inverted in the slot table's status field). The top's are 14 (the reset
copy of response stage 3), 27 (bit 75 of pointer bank 0's write data), 94
(the control port's gate), 108 (``window_update``'s ``drained`` test) and
103 (``read_behind_write`` stuck at 0 in slice 2), which is new: the offer
rule that holds a read behind a write back for a response no longer moves
any rate that the bench measures.

Commit ``78169e6`` adds a case to ``test=control`` for each slice: the
memory holds the returns of two reads, eight more reads follow with
``mcmd_ready`` low (four fill the command port and four wait in the slice),
and once the two returns are released both read responses must leave before
``mcmd_ready`` rises, with no command leaving meanwhile. A read command needs
no ``dout``, so only write commands go ahead of a response (Spurge-CLS
Specification, section 3.2, and Interface, section 8). The design sends both
responses 9 and 12 cycles after the returns in every slice at seeds 1 to 4.
A hand-applied copy of slice survivor 92 sends none::

    ERROR cycle 35127 (41309940): slice 0 sent 0 of 2 read responses and 0 commands while its read commands waited at mcmd_ready low

With the case, the slice's mutant check on the same RTL caught 28 of 30 and
19 of 20. Survivor 99 changes no port: slot 33's status is read only while
the slot offers a response without data, which follows the slot's own
classification, and taking the slot already writes its status to OK. A copy
of the bench that kept an unmutated status beside the mutated one and
compared them at every offered response found no mismatch in any of the 12
runs, with the mutant on slot 33 and on all 64 slots. Survivor 18, applied
to the first staging register as the mutant check applies it, queues a
staged read response a cycle later. No figure of the documents bounds that
path but the response wait at full load, which read 500 cycles against 498
on the design (bound 600).

Commit ``67c6fb0`` adds a case for top survivor 103, offer rule 4 of
Spurge-CLS Specification, section 3.2. In each slice alone, eight reads of
valid lines wait with their returns held, then a write in place and a read
on another page follow, and the returns are released two cycles after the
write is accepted, so that read responses wait when the write command is
first offered. With both ports free, the write command must leave in some
cycle c, a read response in c+1 and the read command in c+2. The design
gave exactly that in every slice at seeds 1 to 4. With the mutant applied
by hand to all slices, or to slice 2 alone, the read left in c+1::

    ERROR cycle 36579 (43017492): slice 2: read command behind a write left 1 cycles after it, with 0 read responses in the cycle after the write, expected 2 cycles and one response

The case does not reach the read leaving beside a response with data, which
the rule aims at. Only one return at a time enters the output stage, so no
second response with data waited behind the first in any timing tried, and
the exception for a refused command offer is not covered.

The same checks at commit ``67c6fb0``, with both cases and 17 chains, are
given in the table below. The top's survivor 103 is caught by
``test=control``.

==========  ===================  ===================  ====================  ====================
Level       Bench                Coverage, lines and  Mutants, all          Mutants, control
                                 branches
==========  ===================  ===================  ====================  ====================
cls_slice   15 of 15 items pass  99.25%, 98.73%       28 of 30 (bar 26)     19 of 20 (bar 14)
spurge_cls  16 of 16 items pass  99.17%, 98.41%       28 of 30 (bar 26)     18 of 20 (bar 14)
==========  ===================  ===================  ====================  ====================

The survivors are the slice's 3, 18 and 99 and the top's 14, 27, 94 and 108.
The bench simulates 22.7 s at the slice and 23.6 s at the top (limit 40 s).

``make seeds`` at ``eb729d4`` passed 95 of 96 runs. ``test=control`` at seed 6
failed::

    ERROR cycle 34248 (40276236): slice 0 sent 8 write commands between a read of an invalid line and its response, expected at most 6

A trace of slice 0's output stage showed the read in slot 11, and the write
responses of slots 2, 0, 3 and 6 leaving ahead of it in the slot table's
turn, each beside a write command. The bench's bound of six assumes that
the read's response is the only one waiting, which depends on where the
slot table's turn stands. Spurge-CLS Interface, section 8, bounds the count
at seven from the cycle in which the response begins to wait, with up to
three more before it, so the run is listed open in ``signoff/pending_seeds``
as a weakness of the case, not repaired.


6. Slice-E18 and slice-S23
==========================

Slice-E18 ran main's slice flow from synthesis at commit ``9265445``, at
8 threads. Its stages are given in the table below, with the flow's own
figures at the slow corner (hold at the fast corner).

=============  ============  ============  ============  ================
Stage          Setup, ps     TNS, ps       Hold, ps      Time
=============  ============  ============  ============  ================
placement      +41.5         0             \-            989 s
tree           +20.8         0             +7.9          319 s
global route   -18.8         -559.2        -17.1         390 s
route          \-            \-            \-            4,649 s
ECO            -18.3         -64.6         +9.8          5,257 s
final          -18.3         -84.7         +9.8          247 s
=============  ============  ============  ============  ================

The tree stage moved 91 clock buffers to their straps and ordered the 17
chains of 477 by clock branch. The global route ended with 0 overflow and
535,327 um of wire, and the detailed route with 0 violations. The ECO read
setup -24.5 ps and hold -30.8 ps (TNS -7,550 ps) on the routed database,
repaired setup to +35.1 ps on its estimate, added 3,717 hold buffers (3,726
cells in all, 7,786 nets changed), and routed again to 0 violations. After
that route setup was -18.3 ps. The worst path runs from the page loop's
``loop_line`` register through the loop's command fields into entry 11 of
the command queue. Its capture clock arrives 41 ps before the launch clock,
and a NAND2x1 behind a buffer with 38 sinks takes 145 ps. That path is not
new logic of this round. Clock latency at SS is 245.3 to 319.4 ps (mean
290.3 ps) over the 8,109 registers.

Sign-off run slice-S23 judged slice-E18 at commit ``36be108``, at 10
threads beside the top's first stages, in 34 minutes, and ended::

    SIGNOFF FAIL cls_slice (not signed off): 27 passed; failed: slack;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

    fail setup/func/SS: -0.018264 ns (at least 0), u_pointer_lookup.loop_line[0]$_DFF_P_/QN
    to u_command_queue.entries[11][24]$_DFFE_PP_/D; 14 of 18178 endpoints miss, by 0.09162 ns in all

Every other check passed, the gate-level runs, LVS, DRC, IR and the RTL
equivalence among them. The miss stands in ``signoff/pending`` for the
next run. Its figures are given in the table below, beside slice-S22's on
the RTL of round 15. Its check lines are in
``runs/cls_slice/signoff_slice-S23.txt``.

======================================  ==============================  ==============================
Figure                                  slice-S22                       slice-S23
======================================  ==============================  ==============================
Setup, SS, TT, FF                       +2.1, +203.3, +286.1 ps         -18.3, +207.7, +311.4 ps
Hold, SS, TT, FF                        +23.7, +16.7, +4.9 ps           +47.3, +26.1, +9.8 ps
Clock slew, TT                          45.2 ps                         46.4 ps
Port-register skew, SS                  36.6 ps                         33.9 ps
IR drop, VDD and VSS                    0.246%, 0.251%                  0.385%, 0.471%
Power, TT, workload window              36.42 mW                        36.76 mW
Cells from synthesis                    44,136                          45,192
Cell area, utilization                  7,127 um2, 55.3%                7,398 um2, 56.6%
Gate-level runs                         24 of 24                        24 of 24
======================================  ==============================  ==============================

The IR drop rose towards its limit of 0.5%. Both rails' worst node is at
``sram_clock_buffer1`` (111.2, 148.2), one of the buffers that the tree
stage adds for the SRAM clocks. It was not traced further.
7. The top
==========

Trial top-QR2 ran the committed stage's repairs and incremental route from
the first route that top-QR had saved (``grt_route.odb``, on top-Q's tree
and slice-E17's views), at 4 threads. Its times are given below.

==================================  ==========  ===================================
Step                                Minutes     Result
==================================  ==========  ===================================
Slew repair, placement estimate     0.7         20 violations, 35 buffers
Hold repair, placement estimate     12.9        11,407 endpoints, 2,357 buffers
Incremental route                   15.2        ended
==================================  ==========  ===================================

With top-QR's first route of 140.7 minutes, the stage takes about 170
minutes. After the incremental route the global route estimate read setup
-69.8 ps (TNS -993.6 ps) and hold -79.7 ps in the same session. Read again
from the saved database in a session of its own, the same estimate gave
hold +1.9 ps at the fast corner, with the worst endpoints on the command
and response bus stages' capture registers. Which reading is right was not
traced. The route stage's ECO repairs hold on the routed database in either
case. A trial that routed the whole design again after the repairs was
stopped at its ninth extra iteration, since the incremental route had ended.


A first build of the top on slice-E18's views (run top-AC, main's flow, 8 threads,
beside slice-S23) ran synthesis (139 s), floorplan, power grid (495 s),
placement (1,279 s) and scan (176 s). Placement ended at -75.3 ps with ideal
clocks (TNS -16.1 ns, 242 endpoints, worst at the response port's data
registers), against -30.5 ps in top-Q. Its tree stage stopped at once::

    Error: cts.tcl, 281 order_top_chains_by_clock: chain 64 holds no flop

The stage reordered the top's chains from port 64, which is now a chain of
slice 3. Commit ``830b43b`` takes the first port from the slice's scan
ports, as the scan stage does. Run again, the tree stage ordered the 28
chains (27 of 444 to 451 and one of 80) and ended in 816 s at setup
-206.2 ps (TNS -150.8 ns) and hold +7.0 ps, against -169.1 ps and +7.1 ps
in top-Q. Its tree database is the start of the top's next global route.


8. Still open
=============

- The slice's setup at SS: -18.3 ps on 14 endpoints (section 6), to be
  repaired by ECO on the routed database; the IR drop's margin at the SRAM
  clock buffers.
- The top has not been built on the new RTL or on slice-E18's views, and
  so not routed in detail or signed off. Its global route stage is known to
  end (section 7), in about 170 minutes after a tree stage. On
  slice-E18's views placement reads -75.3 ps with ideal clocks and the
  tree stage -206.2 ps.
- ``test=control`` at seed 6 (section 5), listed open.
- Top mutant 103 and slice mutants 3, 18 and 99 survive.
- The own checks over both levels, the power reports by load and the
  quarter-load mix.
