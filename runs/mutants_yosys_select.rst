=======================================================
Mutant check stopped by a part select in the Yosys form
=======================================================

1. Symptom
==========

The first mutant run of ``spurge_cls`` stopped before drawing a mutant,
because the bench failed on the RTL as Yosys reads it (commit ``75eb1fa``)::

    error run: with no mutant on, run test=workload of spurge_cls_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL workload: stopped after 25
    errors, after: ERROR cycle 66535 (78244572): response tag 61 ... first
    wrong data byte 0

Run ``test=space`` failed the same way: a 64-byte line rewritten as 32 bytes
got NOSPACE instead of its own freed frame. The same RTL passed every run as
written.

2. Cause
========

The page loop's new pointer row was formed by writing a 16-bit entry into the
128-bit row at ``16 * line``. Yosys turns that write into a part select of a
padded 16-bit value with a negative base (``x[$signed(-{line, 4'h0}) +: 128]``).
Verilator 5.046 reads such a select out of bounds and returns arbitrary bits
for lines 1 to 7, where Icarus gives unknowns. A comparison of the two forms of
``cls_page_loop`` every cycle showed ``row_new`` wrong in mid-cycle, so clock
gating and evaluation order played no part. No other select of that kind is in
the Yosys form of the design.

3. Fix
======

The row is now formed by comparing each of the eight entry positions with the
line. The behaviour is the same, and the Yosys form passes every run.

The verdicts before and after are given in the table below.

===============  ============================  ======================================
Level            Before                         After (commit ``352fb17``)       
===============  ============================  ======================================
``spurge_cls``   stopped, no mutant drawn       27 of 30 caught, 16 of 20 in control
``cls_slice``    stopped, no mutant drawn       26 of 30 caught, 18 of 20 in control
===============  ============================  ======================================

The survivors are taken up in the mutant record.
