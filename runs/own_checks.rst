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

4. Runs on slice-S3 and top-S2
==============================

``make -k check-flat-timing check-clock check-scan check-xprop check-gating
check-slvt check-sram-enable check-power`` ran on the netlists and parasitics
of runs slice-S3 and top-S2 (commit ``625bb5a``). Its verdict lines were::

  FAIL check_flat_timing func: setup -3.3 ps (TNS -3.3 ps) at SS, hold -68.9 ps at SS, hold -39.2 ps at FF
  PASS check_flat_timing shift: setup +721.9 ps (TNS 0.0 ps) at SS, hold +27.1 ps at SS, hold +9.0 ps at FF
  FAIL check_clock: insertion 699.9 ps (at most 595), skew 315.5 ps (at most 100) over both levels
  PASS check_scan: 16 chains of cls_slice, longest 494 flops, 2055 bits compared
  PASS check_scan: 78 chains of spurge_cls, longest 494 flops, 10588 bits compared
  PASS check_xprop: no unknown control output in 1857 cycles after reset, 68 responses, 64 commands
  PASS check_gating: cls_slice 99.9% of 7897, spurge_cls 96.8% of 6349 flops behind clock gates (at least 90%)
  PASS check_slvt: 0.0% SLVT, 0 of 254072 cells (at most 32%)
  PASS check_sram_enable: test=workload, 25 macros, 15438 writes and 18584 used reads, 0 enables without an access
  PASS check_sram_enable: test=quarter, 25 macros, 5462 writes and 4124 used reads, 0 enables without an access
  PASS check_sram_enable: test=idle, 25 macros, 4096 writes and 1536 used reads, 0 enables without an access
  PASS check_power: idle 0.0% (at most 15%), quarter 0.0% (at most 40%) of full load 8443619015069015040.00 mW, standard cells at TT

The flat timing and clock figures are not valid. A later probe of the same
flat design found 209,919 drivers without parasitics, so most wires were timed
as free, and the top alone reads -916.1 ps of setup where flat timing read
-3.3 ps. Both checks now stop on any unannotated driver, and on these inputs
they stop with::

  FAIL check_flat_timing func: 209919 drivers have no parasitics

The power check passed on an analysis that gave 8.4e18 mW at full load and
0.2 W of combinational leakage at idle. It now fails on any figure over 1 W::

  FAIL check_power: full-load standard-cell power of spurge_cls reads 8.44e+18 mW, not a valid analysis

Neither cause was found. ``check-ir`` and ``make power-reports`` were not run on
these databases.


5. Causes of the invalid figures
================================

Both causes were found on the same inputs as section 4 (runs slice-S3 and
top-S2).

**Flat parasitics.** With two corners defined in one sta session, every net
read by ``read_spef -corner`` showed no wire capacitance in ``report_net`` and
``report_parasitic_annotation`` counted all 209,919 drivers as unannotated.
Read in a session with one corner and no ``-corner`` option, the top's
parasitics and one copy of the slice's for each instance annotate every
driver but 88, none of which has a load (85 dummy loads of the top's tree and
three unused ``ctl_wdata`` bits)::

  Found 88 unannotated drivers.
  Found 0 partially unannotated drivers.

``flat_design.tcl`` now takes one corner a session, and the make target runs
each mode at SS (setup and hold) and at FF (hold). The check still stops on an
unannotated driver that has a load.

**Power.** ``read_vcd`` read the netlist runs' dumps, whose first time stamp is
78.4 us, as negative and 1e15 W figures. The same dumps with their times moved
to start at zero give figures of the expected size. The dump recipe now moves
them with one ``awk`` step.

The figures on these inputs with both fixes are given in the table below.
``check_power`` was run by hand on the existing dumps after the recipe's
``awk`` step, the others through make.

===================  ===========================================================
Check                Verdict line
===================  ===========================================================
check_flat_timing    ``FAIL check_flat_timing func SS: setup -916.4 ps (TNS
                     -1487587.4 ps), hold -7.9 ps``
\                    ``PASS check_flat_timing shift SS: setup +365.8 ps (TNS 0.0
                     ps), hold +26.5 ps``
\                    ``FAIL check_flat_timing func FF: hold -34.5 ps``
\                    ``FAIL check_flat_timing shift FF: hold -7.9 ps``
check_clock          ``FAIL check_clock: insertion 1174.4 ps (at most 595), skew
                     353.9 ps (at most 100) over both levels``
check_power          ``PASS check_power: idle 3.8% (at most 15%), quarter 33.6%
                     (at most 40%) of full load 78.74 mW, standard cells at TT``
===================  ===========================================================

Flat timing now agrees with each level's own. Setup at SS reads -916.4 ps flat
against -916.1 ps for the top alone, on the same command chain path. Hold at
FF reads -34.5 ps flat, on scan paths inside the slices' request queue
(``stage_data[283]`` into ``stage_data[276]``), against -42.2 ps for the slice
alone on ``ret_data``. The damaged flat run still fails::

  expected: FAIL check_flat_timing func SS: setup -1201.9 ps (TNS -985677.1 ps), hold +40.5 ps

The clock figure is the first valid one over both levels. Insertion is 1,174
ps against 595, and skew 354 ps against 100. The earlier 699.9 ps and 315.5 ps
were read without wires.


6. Runs on slice-S5 and top-S3
==============================

``make -k -j2 own-checks power-reports CHECK_THREADS=4`` ran on the netlists
and parasitics of runs slice-S5 and top-S3 (commit ``5004398``, 23 minutes).
Its verdict lines are given in the table below.

===================  ===========================================================
Check                Verdict line
===================  ===========================================================
check_flat_timing    ``FAIL check_flat_timing func SS: setup -665.9 ps (TNS
                     -469182.7 ps), hold -66.3 ps``
\                    ``FAIL check_flat_timing shift SS: setup +80.9 ps (TNS 0.0
                     ps), hold -17.8 ps``
\                    ``FAIL check_flat_timing func FF: hold -59.9 ps``
\                    ``FAIL check_flat_timing shift FF: hold -44.5 ps``
check_clock          ``FAIL check_clock: insertion 1407.5 ps (at most 595), skew
                     493.8 ps (at most 100) over both levels``
check_scan           ``PASS check_scan: 16 chains of cls_slice, longest 494
                     flops, 2055 bits compared``
\                    ``PASS check_scan: 92 chains of spurge_cls, longest 494
                     flops, 13458 bits compared``
check_xprop          ``PASS check_xprop: no unknown control output in 1857
                     cycles after reset, 68 responses, 64 commands``
check_gating         ``PASS check_gating: cls_slice 99.9% of 7897, spurge_cls
                     97.2% of 12198 flops behind clock gates (at least 90%)``
check_slvt           ``PASS check_slvt: 0.0% SLVT, 0 of 260618 cells (at most
                     32%)``
check_sram_enable    ``PASS`` on workload, quarter and idle, 0 enables without
                     an access in each
check_power          ``PASS check_power: idle 6.1% (at most 15%), quarter 34.9%
                     (at most 40%) of full load 87.44 mW, standard cells at TT``
check_ir             ``FAIL check_ir: VDD 3.40% over 3.0%``
\                    ``PASS check_ir: VDD 1.99%, VSS 1.45% of 0.7 V at 1.25
                     times the reported full load (at most 3.0%)``
===================  ===========================================================

Flat setup reads -665.9 ps on the slice's side of the grant round trip
(``u_slice0`` ``cmd_req`` into the split copies of its ``dout`` gate), 46.6 ps
worse than the top alone (-619.3 ps), because flat timing sees the gate copy's
own clock inside the slice where the slice's view gives one arc. Flat hold
equals the top's own figures at SS and FF in ``func`` (-66.3 and -59.9 ps, the
scan paths between bus stages). In ``shift`` at FF it reads -44.5 ps from a
stage's ``held`` copy into the split enables of its own clock gate.

The two ``check_ir`` lines differ in the power that they scale to.
``make check-ir`` adds each level's worst drop from its sign-off solution and
multiplies by 1.25, and the solutions were made at 31.90 mW for a slice and
184.00 mW for the top, which take every SRAM at its busiest macro type's rate.
``make power-reports`` scales the same solutions to the full-load power that
the bench's run measures (15.96 and 112.47 mW, SRAMs at their measured access
rates) and reads 1.99%. Both scale one solution uniformly. The first is the
more conservative, and the limit is judged by it, so the IR drop over both
levels stays open at 3.40% on VDD.
