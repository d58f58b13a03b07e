============================
Request Queue and Full Load
============================

At commit ``01975a0`` the full-load run missed 99.5% in four of its 32
windows at seeds 1 to 8 (99.49 and 99.47 at seed 7, 99.38 and 99.48 at seed
8). With the request queue of each slice deepened from four entries to eight
(``runs/request_queue/request_queue.patch``, which applies to ``01975a0``),
every window at seeds 1 to 8 passes, the worst at 99.53%. The patch is not
in the RTL: the slice of slice-E17 and the top of top-Q were laid out
without it, and it waits for the next build of the slice.


1. Cause
========

The router issues requests in order, so a slice that refuses the request at
the router's head holds back all four slices. The probe in
``runs/request_queue/probe_refusals.sv`` counts the cycles in which the
router waits on a refusing slice, and takes the cause from the state that set
``in_ready`` low in the cycle before. It was added to a Verilator build of
the bench and run with ``+test=workload +seed=8 +probe``, and its output
was read with ``runs/request_queue/refusals.py``. It counts only while the
full-load generator runs, which covers the four windows and the 200 cycles
before each.

The refusals at seed 8 are given in the table below, by cause.

=========================================================  ============  =============
Cause of the refusal                                       ``01975a0``   Eight entries
=========================================================  ============  =============
Return buffer full, one entry in the response queue        64            48
Return buffer full, neither entry in the response queue    32            25
Return buffer predicted full, then freed by a grant        8             10
Request queue full, command credits left                   48            16
Request queue full, no command credit                      35            6
Total, cycles with the router waiting                      187           105
=========================================================  ============  =============

The count of 519 slice-cycles in ``runs/closure15.rst``, section 4, took in
every refusal, also those of slices that the router was not waiting on. The
return buffer gives 104 of the 187 cycles that cost acceptance, as read
before, and the request queue gives the other 83. The queue's head issues at
most in every second cycle, and at seed 8 it was held in 567 issue cycles for
a command credit and in 245 for a page hazard. The router can feed one slice
a request in every cycle, so four entries filled within a few cycles of such
a hold.

A predicted full buffer refuses a write that could have gone, because
``full_next`` leaves out an entry freed by a response grant in the same
cycle. That costs 8 to 11 cycles over the four windows.


2. Trials
=========

Each trial ran ``workload`` and ``rates`` at seeds 1 to 8 on a Verilator
build of the bench. The trials are listed in the table below, with
the worst window, the mean of the 32 windows, the windows under 99.5% and the
longest wait at full load (bound 600 cycles).

==============================================  =======  =======  =======  ============
Trial                                           Worst    Mean     Misses   Longest wait
==============================================  =======  =======  =======  ============
``01975a0``                                     99.38    99.61    4        535
grant counted in ``full_next``                  99.45    99.62    3        515
return announced a cycle ahead                  99.43    99.65    3        520
request queue of eight                          99.53    99.74    0        561
eight, with the grant counted                   99.51    99.73    0        553
eight, with the return announced                99.54    99.82    0        541
request queue of sixteen                        99.69    99.79    0        561
==============================================  =======  =======  =======  ============

Counting the grant in ``full_next`` removes the predicted refusals, but gains
too little to matter.

For the announced return, the top's return bus delayed ``ret_slot`` and
``ret_data`` by a register (518 flops) and raised ``ret_valid`` a cycle ahead
of them. The return buffer then drained an entry only in a cycle without
request data, and refused a write only when a return arrived with both
entries taken. At seed 8 the refusals for the return buffer fell from 104 to
10, but those for a full request queue rose from 83 to 141, because the
slices then took writes that four entries could not hold. Each return also
gave the slice one more clock edge, which turned the held phase of an idle
slice, so a read after an idle gap reached the command port in 9 cycles and
the ``rates`` run failed its check of 10. It was not kept.

Sixteen entries give the most margin, but waiting requests then add to the
response wait, which reached 589 cycles at seed 16. They cost about 612 flops
a slice over four entries, against 204 for eight.


3. Change
=========

The patch gives ``rtl/cls_request_queue.sv`` eight entries. The count and
both pointers gain a bit, and nothing else changes. Write data still enters the
staging buffer in S0, so each entry holds only the request's control fields,
its region base and its slot (51 bits).


4. Results
==========

The bench was built by Verilator 5.046 at ``-O0`` and run by
``scripts/seeds.py`` at seeds 1 to 8, with ``signoff/pending`` as the list of
open items. All 96 runs passed. The figures of the full-load and
rates runs are given in the table below, before and after the change.

======  ============================  ============================  ============  ============  =============
Seed    Full-load windows, before     Full-load windows, after      Longest wait  Reads alone   Mixed stream
======  ============================  ============================  ============  ============  =============
1       99.64, 99.64, 99.61, 99.80    99.71, 99.80, 99.73, 99.76    501, 463      197, 222      2.001, 2.001
2       99.72, 99.56, 99.67, 99.58    99.72, 99.77, 99.81, 99.81    399, 478      218, 213      2.001, 2.002
3       99.78, 99.60, 99.67, 99.57    99.80, 99.83, 99.75, 99.74    436, 501      217, 197      2.001, 2.000
4       99.72, 99.78, 99.57, 99.53    99.78, 99.73, 99.70, 99.75    535, 561      200, 213      2.000, 2.001
5       99.53, 99.60, 99.62, 99.61    99.53, 99.85, 99.80, 99.63    440, 499      213, 216      2.000, 2.002
6       99.64, 99.61, 99.69, 99.52    99.76, 99.77, 99.73, 99.83    442, 542      185, 191      2.000, 2.000
7       99.49, 99.52, 99.47, 99.71    99.70, 99.74, 99.63, 99.65    431, 502      236, 190      2.001, 2.000
8       99.57, 99.38, 99.70, 99.48    99.65, 99.73, 99.78, 99.79    423, 449      188, 191      2.001, 2.000
======  ============================  ============================  ============  ============  =============

The waits and the mixed stream are given before and after, in that order.
The mixed stream's goal is 2.01 cycles. At seeds 9 to 16 the full-load run
gave 99.65% in its worst window and 534 cycles of wait. A count of the
queue's entries, added to the probe for this and not kept, found all eight
taken in 95 slice-cycles at seed 8, so the full queue is within the bench's
reach.

The sign-off command's RTL checks (``signoff run signoff/cls_slice.toml
--only lock,design,bench -j 4``) gave the results below.

==========  ======================================================
Check       Result
==========  ======================================================
lock        2 of 2 items pass
design      14 of 14 items pass
bench       15 of 15 items pass, 99.71% and 463 cycles at the
            default seed
==========  ======================================================

The command's last line was as below, since ``--only`` leaves out the other
checks::

    SIGNOFF PARTIAL cls_slice (not signed off): 3 passed; not run: coverage,
    mutants, gatesim, size, equiv, rtl, structure, ...


5. Area
=======

The slice was synthesized by Yosys 0.69 with the same script before and
after. It reads the files of ``flow/common/rtl_files.sh rtl cls_slice`` with
``read_slang``, with the clock gate and SRAM macros as black boxes, removes
the assertions (``chformal -remove``) and runs ``synth -top cls_slice
-flatten`` and ``stat``. It then maps the netlist to the ASAP7 RVT cells at
TT (``dfflibmap`` and ``abc``, without the fractional-size cells) and reports
``stat -liberty``. The macros are not counted.

=========================  ==========  ==========  ==========
Figure                     Before      After       Change
=========================  ==========  ==========  ==========
Generic cells              38,438      38,858      +420
Flops                      7,900       8,107       +207
ASAP7 cells                34,550      35,470      +920
ASAP7 cell area, um2       5,476.0     5,622.9     +146.9
=========================  ==========  ==========  ==========


6. Not done
===========

- The head of the request queue is now chosen among eight entries instead
  of four. That select feeds the S1 hazard check and the pointer banks'
  address, and the change has not been timed.
- The flow, power, coverage, mutants and gate-level runs were not run.
- Spurge-CLS Specification (sections 3.2 and 5.2), Spurge-CLS Protocol
  Models and the design review's row R1 give four entries, which is true of
  the RTL. They change with the patch when it is taken into the RTL.
- ``signoff/pending_seeds`` lists the workload run at seeds 7 and 8, which
  fail on the RTL. Both pass with the patch, so its rows go with it.
