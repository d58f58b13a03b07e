==================
Own checks, final
==================

1. Runs
=======

The project's own checks (``scripts/checks.mk``) ran on the final
databases of both levels and on the netlists and parasitics of the sign-off
runs slice-E2 and top-S. Each verdict line is given in the table below, as
the check printed it.

=================  =======  ==================================================================
Check              Verdict  Line
=================  =======  ==================================================================
check_scan         PASS     16 chains of cls_slice, longest 494 flops, 2055 bits compared
check_scan         PASS     78 chains of spurge_cls, longest 494 flops, 10565 bits compared
check_xprop        PASS     no unknown control output in 1857 cycles after reset
check_flat_timing  FAIL     func: setup -260.7 ps (TNS -10324.0 ps) at SS, hold -371.8 ps at
                            SS, hold -219.8 ps at FF
check_flat_timing  FAIL     shift: setup +661.3 ps at SS, hold -296.8 ps at SS, hold -183.0 ps
                            at FF
check_clock        FAIL     insertion 627.0 ps (at most 595), skew 311.5 ps (at most 100)
check_power        PASS     idle 3.1% (at most 15%), quarter 32.8% (at most 40%) of full load
                            74.39 mW, standard cells at TT
check_gating       PASS     cls_slice 99.9% of 7897, spurge_cls 96.8% of 6367 flops
check_slvt         PASS     0.0% SLVT, 0 of 240121 cells
check_sram_enable  PASS     25 macros, 0 enables without an access
check_ir           PASS     VDD 2.15%, VSS 2.17% of 0.7 V at 1.25 times full load
=================  =======  ==================================================================

The first scan run stopped because the netlists now hold fill cells and the
stronger and LVT gate copies, which ``scripts/cell_models.v`` did not model.
They were added, and both levels then passed.

2. Damaged inputs
=================

Each check was seen to fail on a damaged input. The runs of this pass are
those of check_power, whose damaged run had not finished before, check_scan
and the new check_ir::

  expected: FAIL check_power: idle 100.0% (at most 15%), quarter 1053.7% (at most 40%) of full load 2.31 mW, standard cells at TT
  expected: FAIL check_scan: 1 of 16 chains of cls_slice corrupt the shifted pattern
  expected: FAIL check_ir: VDD 5.46% over 3.0%

The damaged runs of the other checks were seen to fail in the earlier pass
on the placed databases and were not repeated.

3. Not checked
==============

- Flat timing and the clock check read the top built on the slice's views
  from before its ECO stage, with the slice's final netlist and parasitics
  after it.
