==================================
Closure 16: The Top on the New RTL
==================================

This round built the top on the RTL of round 15 and the views of slice-E17,
and signed it off. The arbiters' grant was restructured to its old depth,
the bench gained the command port's pressure case, and a repair of the
full-load misses at seeds 7 and 8 was found and kept as a patch for the next
build of the slice.


1. Runs
=======

The runs of this round are listed in the table below.

==========  =================================================  ==========
Run         What                                               Commit
==========  =================================================  ==========
top-Q       the top from synthesis on the views of slice-E17,   ``01975a0``
            stopped in its global route stage's hold repair
top-QR      the global route stage again from top-Q's tree      ``2dd918c``
            database, repairs on the placement estimate
slice-S22   sign-off of slice-E17 with the new bench and SRAM   ``273ae7c``
            rates
==========  =================================================  ==========


2. Grant path
=============

The level select of round 15 put the arbiters' choice of the highest
pressure between the slices' offers and the grant. Without wires, request to
grant grew from four to six or seven gate levels (design review, finding
R35). Whether the offer of source j keeps source k from its grant depends
only on their levels, the refusal counters and the priority flops: j ranks
higher, or ranks the same and is ahead. Commit ``01975a0`` forms that beat
matrix beside the offers, and each grant is its offer and no beating offer,
one AND-OR level as before round 15.

``runs/closure16/round_robin_equiv.sh`` runs Yosys's ``equiv_make``,
``equiv_simple -seq 2`` and ``equiv_induct`` on the module of a given commit
against the present one, at 4 and 5 sources. Against ``b9ae06b`` it proved
all 88 and 125 equivalence points. A first version, which left the matrix's
diagonal at 0 where the old grant read the priority flops' diagonal, could
not be proved, because those flops are free in the proof though always 0 in
the design. With the diagonal read from the flops, as before, the proof
closed. A copy with ``>`` changed to ``>=`` in the rank compare fails the
script at 4 sources.


3. Full load
============

The misses at seeds 7 and 8 were traced with a probe that counts only the
cycles in which the router waits on a refusing slice. At seed 8 a full
return buffer gave 104 of 187 such cycles and a full four-entry request queue
83. A request queue of eight entries passes every full-load window at seeds 1
to 8, the worst at 99.53%, for 207 flops a slice. The trials, the probe and
the patch are in the run record Request Queue and Full Load. The patch is
not in the RTL, since the slice and the top of this round were laid out
without it.


4. Bench and mutants
====================

Commit ``24a2ae8`` adds the command port's pressure case to the control run:
three slices hold 40 staging slots each (pressure 2) with both ready pins
low, a fourth holds one read command at pressure 0, and ``mcmd_ready`` rises
with ``rsp_ready`` still low. The port holds four words when full, and each
of the 32 refusals is a cycle in which another slice is granted, so exactly
36 commands of the other slices leave ahead of the low slice's. The new case
and the response port's case each run with every slice in turn as the low
one. The design
gave 36 at both ports for every slice at control seeds 1 to 8. Under
hand-applied copies of the survivors of round 15 the bench failed as listed
below.

=============================================================  ======  ======
Mutant                                                         Port    Figure
=============================================================  ======  ======
command arbiter, bit 1 of slice 3's refusal count stuck at 1   mcmd    34
on hold (survivor 95)
response arbiter, ``room`` stuck at 0 in slice 1's count       rsp     75
(survivor 99)
response arbiter, ``offered[3]`` stuck at 1 in the count       rsp     4
(survivor 12)
command arbiter, bit 0 of the count stuck at 1                 mcmd    35
command arbiter, a count that never steps up                   mcmd    48
=============================================================  ======  ======

Verilator unrolled the new case's constant-bound search loops for each of
the four low slices, and the bench's generated C++ grew from 9.6 to 49.1 MB.
The sign-off command's own build of the bench was not slowed much, but the
seed sweep's build at ``-Os`` was still compiling after 33 minutes in a
clean-clone run of the test command at ``ae14374``, which was stopped.
Commit ``da62bbc`` ends the loops once both counts are met, after which they
pushed nothing, so the requests are the same, and the generated C++ is
9.8 MB again.

The sign-off command's RTL checks of the top at ``24a2ae8``
(``--only lock,design,bench,mutants,coverage``) passed: 16 bench items,
1,072 of 1,081 lines (99.17%) and 491 of 499 branches (98.40%), and mutants
27 of 30 (bar 26) and 18 of 20 in the control draw (bar 14), against 26 and
16 at ``b77ce53``. The survivors are 9, 15, 27, 94 and 109 of this draw, which
are the return buffer's ``spare_want[1]``, the reset copy of response stage 3,
bit 75 of pointer bank 0's write data, the control port's gate and the window
update's ``drained`` test. Each keeps the reason given for it in the run
record Mutants.


5. Top-Q
========

Top-Q is main's top flow from synthesis on the views of slice-E17, at 8
threads. Its stages are given in the table below, with setup and TNS at SS
and hold at FF on each stage's own estimate.

=====================  ============  ==========================================
Stage                  Time          Result
=====================  ============  ==========================================
Synthesis              110 s
Floorplan, power grid  15 s, 386 s
Placement, scan        948 s, 112 s  setup -30.5 ps after repair (ideal
                                     clocks), worst from ``rsp_ready`` into
                                     ``u_response_port.data``
Tree                   682 s         setup -169.1 ps (TNS -133,009 ps), hold
                                     +7.1 ps; insertion over both levels
                                     1,012.5 ps, skew 180.6 ps
First global route     139.1 min     0 overflow, 2.74 m of wire, setup
                                     -125.0 ps (TNS -88,894 ps), hold
                                     -13.7 ps before repair
=====================  ============  ==========================================

The first global route ran 29 extra iterations against overflow, and the
last of them took more than an hour of the 139 minutes. A trial of the same
route at an adjustment of 0.15, which had ended after 11 iterations in 38
minutes on top-N's tree database, was started beside it 95 minutes into the
stage. It was stopped when the stage's own route ended, 45 minutes later,
in its 11th iteration.

The stage then repaired slew in 11.5 minutes (209 violations, 315 buffers)
and began its hold repair with 10,988 endpoints within its margin of 25 ps
(worst -13.7 ps, TNS -48.5 ps). After 63 minutes the repair had reported no
pass beyond its first, as in top-N (round 12 record, section 5), and the
run was stopped. Top-Q has no global route database. The congestion of its
first route is that of top-N: 38.7% of M2's tracks, 36.1% of M4's and 39.9%
of M6's in use, against 27.8% of M3's, 15.2% of M5's and 7.1% of M7's.

A trial of the stage (top-QR) then ran from top-Q's tree database with the
slew and hold repairs on the placement estimate, so that the router would
route the changed nets once at the end. Its first route repeated top-Q's
to the figure (140.7 minutes, setup -125.0 ps, hold -13.7 ps). The slew
repair found 20 violations on the placement estimate, against 209 on the
route's, and took a minute. The hold repair found 11,407 endpoints within
its margin (worst +7.1 ps on that estimate) and ended after 9 minutes with
2,357 buffers and the worst at +16.6 ps, short of the margin but above 0.
The stage's script (``flow/spurge_cls/grt.tcl``) now runs in this order
and writes the first route's database before it repairs. The incremental
route of the changed nets had not ended 22 minutes after the hold repair,
when this record was written, so the trial has no figures after repair.

The worst paths after the tree and the first route start at input ports
(``rsp_ready``, ``req_valid``, ``mcmd_ready``) and end at port registers or
at the enables of their clock gates. Their budgets count from the mean clock
arrival at the top's registers (963 ps on the tree's estimate), while the
clock reaches a port register's gate about 60 to 150 ps earlier and the
capture edge takes the early derate of 0.95 on the whole insertion delay.
The insertion delay of the strip's tree, balanced to the slices' own
latency, is the cause that the open items below already name.


6. Slice-S22
============

The slice's sign-off was run again on slice-E17 at commit ``273ae7c``, with
the bench of section 4 and the SRAM rates of main's RTL in the first
full-load window (directory 0.9964, pointer banks 0.1916, the other slice
macros 0.4824 accesses a cycle, against 0.9921, 0.1915 and 0.4787 from the
RTL before round 15). It took 39 minutes at 12 threads, beside the top's
global route, and ended::

    SIGNOFF PASS cls_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every figure equals slice-S21's but the power, which rose from 36.37 to
36.42 mW with the SRAM rates. Coverage is 99.25% of lines and 98.71% of
branches, and mutants 29 of 30 and 19 of 20 in the control draw. Its check
lines are in ``runs/cls_slice/signoff_slice-S22.txt``.

======================================  ====================================
Figure                                  slice-S22
======================================  ====================================
Setup, SS, TT, FF                       +2.1, +203.3, +286.1 ps
Hold, SS, TT, FF                        +23.7, +16.7, +4.9 ps
Clock slew, TT                          45.2 ps
Port-register skew, SS                  36.6 ps
IR drop, VDD and VSS                    0.246%, 0.251%
Power, TT, workload window              36.42 mW
Gate-level runs                         24 of 24
======================================  ====================================


7. Still open
=============

- Full load misses 99.5% at seeds 7 and 8 on the RTL. The request queue
  of eight entries (section 3) waits for the next build of the slice,
  with R33 and R34 of the design review.
- The slice's setup margin is 2.1 ps at SS, at ``dout``'s source select.
- The top's global route stage with its repairs on the placement estimate
  (section 5) has not yet ended its incremental route, and the top has no
  global route database on main's RTL.
- The top has not been routed in detail or signed off on main's RTL, and
  the own checks over both levels and the power reports by load have not
  been made on it. Top-S8 stays the top's last sign-off.
- The quarter-load run keeps the old traffic mix.
