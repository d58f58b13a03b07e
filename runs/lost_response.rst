========================================
Response Tag Overwritten in a Full Slice
========================================

1. Failure
==========

At seeds other than the default, ``test=control`` failed at 13 of the seeds 1
to 40 and ``test=ctl_reset`` at 2. In each failing run one response is never
sent and a later response carries the tag of a request that has already been
answered. At seed 8 of ``test=control`` the read with tag 0x47 to slice 2
(index 18, line 3) gets no response::

    ERROR cycle 17608 (20706420): response with tag 12 and status 0, but no request with that tag is outstanding
    ERROR cycle 28157 (33113220): no response for tag 47, request 1416 accepted at cycle 14923 (index 18, status 0)

Every accepted request must get exactly one response with its own tag
(Spurge-CLS Interface, section 3), and a staging slot is held by one request
until its write data has left or its read response has been sent (Spurge-CLS
Specification, section 3.2).


2. Cause
========

The run was repeated on a local build with a probe bound into the slice, which
is not part of the bench. The probe logged the slot offers, the returns and
the responses of slice 2. Cycle numbers are the bench's count. The sequence is
listed in the table below.

=========  ==================================================================
Cycle      Event in slice 2
=========  ==================================================================
14926      The read of tag 0x47 takes slot 63, the last free slot
14928      The next request waits in the input register with no free slot
           (``slot_valid`` low) and its tag 0x4b is written into slot 63
16407      Tag 0x12 waits in the same way and is written into slot 63
16410      Tag 0x12 takes slot 6, and its response leaves at 16439
17596      The read response of slot 63 is staged with the tag held in
           slot 63, 0x12
=========  ==================================================================

``cls_request_queue`` drives ``slot_offer`` from ``input_valid`` alone, and
``cls_slot_table`` writes the tag of the input register into the entry of
``slot_next`` at every offer, whether or not the request takes the slot. While
a slot is free, ``slot_next`` is that free slot and the write is harmless.
With no slot free, the search of an empty vector gives ``slot_next`` = 63,
which is then a held slot. Its tag is overwritten in every cycle in which a
request waits, and its response leaves with the tag of the last request that
waited. The request that held slot 63 gets no response.

The same probe flagged every tag write into a held slot over seeds 1 to 40 of
both runs. The counts are given in the table below.

==============  =============  ===================  =========================
Run             Failing seeds  Writes, failing      Writes, passing seeds
==============  =============  ===================  =========================
``control``     13             8 to 796 a run       0 in each of 27 runs
``ctl_reset``   2              3 and 398            0 in each of 38 runs
==============  =============  ===================  =========================

Every flagged write was into slot 63 with ``slot_valid`` low. At seeds 18, 33
and 36 of ``test=control`` some responses also had wrong data, because slot 63
answered with the tag of another outstanding request.


3. Fix and test
===============

The tag write in ``cls_slot_table`` now also needs ``slot_valid``. The enable
still comes from two registers. The change is in the slice, so both the slice
and the top must be built again.

``test=hazards`` gains a last step that fills every slot of slice 1. Returns
are held by the memory model while 72 reads (64 slots and 8 more) are offered
to the slice. After 200 cycles at least one read must still be waiting at the
request port, because with every slot held the slice refuses requests and
``req_ready`` falls (Spurge-CLS Interface, section 8). The returns are then
released and every response is checked as in the rest of the run. On the RTL
without the fix the step fails at the default seed::

    ERROR cycle 23542 (27684804): response with tag 1b and status 0, but no request with that tag is outstanding
    ERROR cycle 33399 (39277812): no response for tag 12, request 1298 accepted at cycle 23313 (index 9, status 0)


4. Results
==========

Every run was simulated at its default plusargs and at seeds 1 to 40, which
is 41 runs for each test. The failing runs are counted in the table below.

================  ===================  ===================  ===================
Run               Old RTL, old bench   Old RTL, new bench   New RTL, new bench
================  ===================  ===================  ===================
``control``       13 of 41             13 of 41             0 of 41
``ctl_reset``     2 of 41              2 of 41              0 of 41
``hazards``       0 of 41              41 of 41             0 of 41
Nine other runs   0 of 369             0 of 369             0 of 369
================  ===================  ===================  ===================

With the fix, ``signoff run --only lock,design,bench`` passes at both levels
(16 and 15 bench items). The twelve runs simulate 443 us, against 442 us
before, and the new step adds 348 cycles to ``test=hazards``.

The slice's mutant check (``--only mutants -j 4``) catches 27 of 30 and 19 of
20 in control, as before, with the same survivors 2, 14, 18 and 96. The top's
mutant check was not run again. The new step comes after all earlier work of
``test=hazards``, so it cannot turn a caught mutant into a survivor.

The gate-level runs, coverage and the physical levels were not run on the
changed slice. The databases of runs slice-S5 and top-S3 predate the fix.


5. Seed regression
==================

The failure stayed hidden because every run of the bench uses one seed. The
target ``make seeds`` now builds the testbench on the top's RTL once with
Verilator and runs each of the twelve listed runs at seeds ``FIRST`` to ``LAST`` (1 to 8 by default), ``JOBS`` at a
time (4 by default). A run that is still going after ``SEED_TIMEOUT`` (300 s)
is stopped. The slice's design description lists the same testbench and
runs, so one sweep covers both levels. One line is printed for each run, with
its first ``ERROR``, ``BENCH FAIL`` or ``%Error`` line, and then a count of
failing seeds for each run. A run passes only when it exits with status 0,
prints none of those lines, and its last line before Verilator's closing
report is ``BENCH PASS``. Otherwise it fails, and so does the target.

Verilator prints its report after ``$finish``, so the report lines are
skipped when the last line is read. Before they were, every run of the first
trial failed with no verdict. The time-out, crash and exit-status checks
were each seen to fail a run, with a time-out of 0.3 s on the real bench and
with stand-in executables that end on a signal or with status 3.

The target was run on a scratch copy of the repository in which
``cls_slot_table`` was taken from the commit before the fix, at seed 8 only.
Two of the twelve runs failed, and the line printed for ``test=control`` is
the first error of section 1::

    test=control             seed 8    FAIL     1.0 s  ERROR cycle 17608 (20706420): response with tag 12 and status 0, but no request with that tag is outstanding
    test=hazards             seed 8    FAIL     0.9 s  ERROR cycle 23533 (27674220): response with tag 1b and status 0, but no request with that tag is outstanding
    FAIL seeds: 10 of 12 runs passed at seeds 8 to 8 in 3 s, logs in build/seeds/logs

The sweeps are given in the table below. All but the first are on the
present RTL, and the times are wall clock on the shared machine.

==============================  ====  =====  =======  ========  ==========
Sweep                           JOBS  Runs   Failing  Run time  Total
==============================  ====  =====  =======  ========  ==========
Seed 8, old slot table          3     12     2        3 s       1 min 9 s
Seeds 1 to 8                    3     96     0        21 s      1 min 30 s
Seeds 1 to 8, empty ``HOME``    3     96     0        22 s      1 min 32 s
Seeds 1 to 40                   4     480    0        90 s      1 min 30 s
==============================  ====  =====  =======  ========  ==========

The total includes the build of the testbench (about 70 s), except for the
sweep of seeds 1 to 40, which used the bench already built. The default
sweep takes well under 3 minutes, so ``seeds`` is part of ``make ci``.
Only the RTL is swept, and the gate-level runs are not part of the target.
