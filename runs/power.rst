==============
Power reports
==============

1. Loads
========

``make check-power`` runs the RTL bench's workload, quarter-load and idle
tests, writes the activity of each measuring window, and reads it onto both
levels' final netlists (from the sign-off runs slice-E2 and top-S) with
``report_power`` at the typical corner. The SRAMs count here with their
Liberty power only. The summary of each load is given below, in watts.

Full load (``test=workload``)::

  Group                    Internal    Switching      Leakage        Total
  Sequential           1.101475e-02 1.399593e-03 2.710613e-05 1.244145e-02   9.2%
  Combinational        1.222094e-02 3.343718e-02 3.602763e-05 4.569415e-02  33.9%
  Clock                6.055199e-03 1.020557e-02 2.380971e-06 1.626315e-02  12.1%
  Macro                5.728029e-02 0.000000e+00 3.222499e-03 6.050279e-02  44.9%
  Total                8.656356e-02 4.504112e-02 3.286789e-03 1.348915e-01 100.0%

Quarter load (``test=quarter``)::

  Sequential           3.096110e-03 3.255480e-04 2.773673e-05 3.449395e-03   5.3%
  Combinational        2.932908e-03 8.020453e-03 3.892723e-05 1.099229e-02  16.8%
  Clock                3.731309e-03 6.202084e-03 2.388153e-06 9.935779e-03  15.2%
  Macro                3.793885e-02 0.000000e+00 3.222499e-03 4.116135e-02  62.8%
  Total                4.769594e-02 1.454815e-02 3.289940e-03 6.553403e-02 100.0%

Idle (``test=idle``)::

  Sequential           2.235513e-04 0.000000e+00 2.771730e-05 2.512686e-04   3.2%
  Combinational        1.118317e-06 1.380739e-05 4.633010e-05 6.125581e-05   0.8%
  Clock                7.937744e-04 1.204822e-03 2.529818e-06 2.001126e-03  25.6%
  Macro                2.287415e-03 0.000000e+00 3.222499e-03 5.509914e-03  70.4%
  Total                3.305856e-03 1.218629e-03 3.298535e-03 7.823021e-03 100.0%

The check's verdict::

  PASS check_power: idle 3.1% (at most 15%), quarter 32.8% (at most 40%) of full load 74.39 mW, standard cells at TT

2. Sign-off power
=================

The sign-off command's power check, on the workload's activity with the
SRAM power of ``[power.macro_mw]``, gave 9.94 mW for a slice, of which
9.30 mW in its SRAMs. The top's figure in ``runs/signoff.csv`` is that of
its last recorded sign-off run, top-S8 (196.112 mW, on an older RTL).

3. Reports by level and load
============================

``make power-reports`` reports the power of both levels at each load into
``build/checks/power_reports``. The activity is that of section 1, from the
netlist runs of the three tests on the final netlists of the sign-off runs
slice-E2 and top-S, each dumped for 1,020 cycles from 300 ns into the bench's
measuring window. ``scripts/check_power.tcl`` reads it onto the top with its
four slices at TT, with the TT parasitics of both levels and propagated
clocks, and files every standard cell under its slice or the top's own logic,
and under one of the groups of the table below.

============  ==========================================================
Group         Cells
============  ==========================================================
Clock tree    every output in the clock network (tree buffers and gates)
Registers     flip-flops outside the clock network
Logic         the remaining cells
============  ==========================================================

A slice is analysed in place, because its clock comes through a gate at the
top. Read alone, its tree runs at the full clock rate in every load (2.63 mW
of clock tree when idle, against 0.001 mW in place). The slice level is
reported for the slice that draws most at full load (``u_slice2``).

The SRAMs count with the estimates of Spurge-CLS Specification, section 10.2,
scaled by each macro's access rate over the same 1,020 cycles, and not with
their Liberty power. The rates are counted by ``scripts/sram_enable_probe.sv``
in an RTL run of the same test, which starts its window on the same cycle as
the netlist run. The SRAM figures are therefore estimates.

The totals of each level and load are given in the table below, in mW at TT.
The last column is the standard-cell power as a share of full load.

==========  =======  ==========  =========  ======  ======  =====  ======  =====
Level       Load     Clock tree  Registers  Logic   Cells   SRAMs  Total   Share
==========  =======  ==========  =========  ======  ======  =====  ======  =====
spurge_cls  full     16.263      12.441     45.695  74.400  25.35  99.750
spurge_cls  quarter  9.936       3.449      10.992  24.378  7.61   31.987  32.8%
spurge_cls  idle     2.001       0.251      0.061   2.314   2.50   4.814   3.1%
cls_slice   full     3.440       2.067      4.963   10.470  6.59   17.060
cls_slice   quarter  2.248       0.645      1.511   4.404   2.07   6.471   42.1%
cls_slice   idle     0.001       0.002      0.009   0.012   0.60   0.612   0.1%
==========  =======  ==========  =========  ======  ======  =====  ======  =====

The top's own cells draw 35.01 mW at full load, 9.55 mW at quarter load and
2.26 mW when idle. When idle, 2.00 mW of the store's 2.31 mW is in the top's
clock tree, and a slice's tree draws only leakage, because its gate at the
top is closed.

The four slices differ as the table below shows (mW at full load, and shares
of full load).

========  ======  ======  =======  =====
Slice     Total   Cells   Quarter  Idle
========  ======  ======  =======  =====
u_slice0  16.019  10.000  29.1%    0.2%
u_slice1  15.170  9.679   39.3%    0.2%
u_slice2  17.060  10.470  42.1%    0.1%
u_slice3  14.489  9.238   40.2%    0.2%
========  ======  ======  =======  =====

The limits of 15% and 40% are judged on the whole store. A slice takes about
64 requests in the quarter-load window, so its share ranges from 29.1% to
42.1%, and two slices lie above 40%.

The enable check ran on each of the three runs. Its verdicts and that of the
power ratios were these::

  PASS check_sram_enable: test=workload, 25 macros, 15438 writes and 18584 used reads, 0 enables without an access
  PASS check_sram_enable: test=quarter, 25 macros, 5462 writes and 4124 used reads, 0 enables without an access
  PASS check_sram_enable: test=idle, 25 macros, 4096 writes and 1536 used reads, 0 enables without an access
  PASS check_power: idle 3.1% (at most 15%), quarter 32.8% (at most 40%) of full load 74.40 mW, standard cells at TT

4. IR drop by load
==================

The IR drop at each load is found as ``make check-ir`` finds it. Each level's
worst drop on each rail comes from its sign-off run, and is scaled by the
ratio of that level's total power at the load (section 3) to the power that
the sign-off run solved the rail with, because static drop is linear in the
cell currents. The two levels' drops add. The figures are given in the table
below, in mV and as a share of 0.7 V.

=======  ====  ==============  ===============  ===============
Load     Rail  cls_slice       spurge_cls       Both levels
=======  ====  ==============  ===============  ===============
full     VDD   0.98 (0.14%)    23.56 (3.37%)    24.54 (3.51%)
full     VSS   0.96 (0.14%)    23.82 (3.40%)    24.78 (3.54%)
quarter  VDD   0.37 (0.05%)    7.56 (1.08%)     7.93 (1.13%)
quarter  VSS   0.36 (0.05%)    7.64 (1.09%)     8.00 (1.14%)
idle     VDD   0.04 (0.01%)    1.14 (0.16%)     1.17 (0.17%)
idle     VSS   0.03 (0.00%)    1.15 (0.16%)     1.18 (0.17%)
=======  ====  ==============  ===============  ===============

At 1.25 times full load both rails exceed the 3% limit::

  FAIL check_ir: VDD 4.38%, VSS 4.42% of 0.7 V at 1.25 times the reported full load (at most 3.0%)

The sign-off runs solved the rails at 9.94 mW for a slice and 48.50 mW for
the top. Those figures are the mean over the whole workload run of 83.9 us,
of which the measuring window takes 4.7 us, so they stand for about half of
full load (17.06 mW and 99.75 mW). The 2.15% and 2.17% of
``make check-ir`` rest on them and understate the drop at full load.

One ratio for a whole level assumes that the current is spread as in the
sign-off solution. It is not: the top's own cells draw 4.30 mW in the
sign-off power and 35.01 mW at full load, and they sit in the south strip.
The figures of this section are therefore estimates. A sign-off run whose
power window is the bench's measuring window would solve the grid at full
load.

5. Not checked
==============

- Glitch power: the activity comes from a zero-delay simulation.
- The SRAM power is the Liberty view's in section 1, and the requirements'
  estimate scaled by access rate in section 3 and in the sign-off run. None
  is a measured figure.
- The IR drop at each load is scaled from one solution for each level and
  rail, and was not solved at that load.
- The slice level is shown for the busiest slice only. The other three are
  summarized in section 3.


6. Reports on slice-S5 and top-S3
=================================

Sections 1 to 4 were read on slice-E2 and top-S. ``make power-reports`` ran
again on the final netlists and parasitics of runs slice-S5 and top-S3
(commit ``5004398``), with the same method. The totals of each level and load
are given in the table below, in mW at TT. The slice level is the slice that
draws most at full load, now ``u_slice3``.

==========  =======  ==========  =========  ======  ======  ======  =======  =====
Level       Load     Clock tree  Registers  Logic   Cells   SRAMs   Total    Share
==========  =======  ==========  =========  ======  ======  ======  =======  =====
spurge_cls  full     21.366      17.271     48.805  87.442  25.027  112.469
spurge_cls  quarter  13.380      4.701      12.464  30.545  7.609   38.154   34.9%
spurge_cls  idle     4.831       0.410      0.057   5.299   2.500   7.799    6.1%
cls_slice   full     3.383       1.926      4.589   9.898   6.058   15.956
cls_slice   quarter  1.985       0.505      1.223   3.712   1.688   5.400    37.5%
cls_slice   idle     0.001       0.002      0.008   0.011   0.600   0.611    0.1%
==========  =======  ==========  =========  ======  ======  ======  =======  =====

The four slices at full load, and their cell power at quarter load and idle as
a share of full load, are given in the table below.

========  ======  ======  =======  =====
Slice     Total   Cells   Quarter  Idle
========  ======  ======  =======  =====
u_slice0  14.447  9.256   31.4%    0.1%
u_slice1  15.676  9.808   38.6%    0.1%
u_slice2  15.673  9.763   44.4%    0.1%
u_slice3  15.956  9.898   37.5%    0.1%
========  ======  ======  =======  =====

The idle share of the top rose from 3.1% to 6.1%, because the re-pipelined
top clocks about twice the registers (12,198 against 6,349), and its clock
tree draws 4.83 mW when idle against 2.00 mW.

The IR drop at each load, scaled from the sign-off solutions as in section 4,
is given in the table below in mV and as a share of 0.7 V. The solutions of
slice-S5 and top-S3 were made at 31.90 and 184.00 mW, which take every SRAM at
its busiest macro type's rate, so the scaled figures lie well under the
solutions' own drops (4.76 and 14.29 mV on VDD).

=======  ====  ==============  ==============  ===============
Load     Rail  cls_slice       spurge_cls      Both levels
=======  ====  ==============  ==============  ===============
full     VDD   2.38 (0.34%)    8.74 (1.25%)    11.12 (1.59%)
full     VSS   0.92 (0.13%)    7.19 (1.03%)    8.11 (1.16%)
quarter  VDD   0.81 (0.12%)    2.96 (0.42%)    3.77 (0.54%)
quarter  VSS   0.31 (0.04%)    2.44 (0.35%)    2.75 (0.39%)
idle     VDD   0.09 (0.01%)    0.61 (0.09%)    0.70 (0.10%)
idle     VSS   0.04 (0.01%)    0.50 (0.07%)    0.53 (0.08%)
=======  ====  ==============  ==============  ===============

The verdicts were these::

  PASS check_power: idle 6.1% (at most 15%), quarter 34.9% (at most 40%) of full load 87.44 mW, standard cells at TT
  PASS check_sram_enable: test=workload, 25 macros, 15308 writes and 18448 used reads, 0 enables without an access
  PASS check_sram_enable: test=quarter, 25 macros, 5402 writes and 4074 used reads, 0 enables without an access
  PASS check_sram_enable: test=idle, 25 macros, 4096 writes and 1536 used reads, 0 enables without an access
  PASS check_ir: VDD 1.99%, VSS 1.45% of 0.7 V at 1.25 times the reported full load (at most 3.0%)

``make check-ir``, which scales nothing and adds the solutions' own drops,
fails at 1.25 times those solutions::

  FAIL check_ir: VDD 3.40% over 3.0%

The limit is judged by the second, more conservative figure (``runs/own_checks.rst``,
section 6). The maps of each rail at each level (``runs/cls_slice/ir_VDD.png``
and the others) were drawn again from the sign-off solutions of slice-S5 and
top-S3 by ``make ir-maps``. The worst drops there are 4.76 mV (VDD) and 1.84
mV (VSS) in the slice, and 14.29 mV (VDD) and 11.76 mV (VSS) at the top.



7. Reports on slice-E7 and top-W
================================

``make power-reports`` ran again on the sign-off copies of the databases of
release 1.1 (slice-E7, judged by slice-S10, and top-W, judged by top-S5) at
commit ``b5f1bef``, with the same method. The totals of each level and load
are given in the table below, in mW at TT. The slice level is ``u_slice3``.

==========  =======  ==========  =========  ======  ======  ======  =======  =====
Level       Load     Clock tree  Registers  Logic   Cells   SRAMs   Total    Share
==========  =======  ==========  =========  ======  ======  ======  =======  =====
spurge_cls  full     22.669      17.309     49.136  89.114  25.027  114.141
spurge_cls  quarter  14.255      4.718      12.516  31.489  7.609   39.098   35.3%
spurge_cls  idle     4.846       0.417      0.061   5.324   2.500   7.824    6.0%
cls_slice   full     3.709       1.931      4.638   10.279  6.058   16.337
cls_slice   quarter  2.209       0.507      1.237   3.953   1.688   5.641    38.5%
cls_slice   idle     0.001       0.002      0.009   0.012   0.600   0.612    0.1%
==========  =======  ==========  =========  ======  ======  ======  =======  =====

The IR drop of the worst node at each load, scaled from the sign-off
solutions (32.30 and 186.00 mW), is given in the table below in mV and as a
share of 0.7 V.

=======  ====  ==============  ==============  ==============
Load     Rail  cls_slice       spurge_cls      Both levels
=======  ====  ==============  ==============  ==============
full     VDD   1.87 (0.27%)    9.01 (1.29%)    10.88 (1.55%)
full     VSS   1.80 (0.26%)    7.30 (1.04%)    9.11 (1.30%)
quarter  VDD   0.65 (0.09%)    3.08 (0.44%)    3.73 (0.53%)
quarter  VSS   0.62 (0.09%)    2.50 (0.36%)    3.12 (0.45%)
idle     VDD   0.07 (0.01%)    0.62 (0.09%)    0.69 (0.10%)
idle     VSS   0.07 (0.01%)    0.50 (0.07%)    0.57 (0.08%)
=======  ====  ==============  ==============  ==============

The checks that the target runs::

  PASS check_power: idle 6.0% (at most 15%), quarter 35.3% (at most 40%) of full load 89.11 mW, standard cells at TT
  PASS check_ir: VDD 1.94%, VSS 1.63% of 0.7 V at 1.25 times the reported full load (at most 3.0%)
  FAIL check_ir: VDD 3.28% over 3.0%

The failing line is ``make check-ir``, which adds the two sign-off
solutions at 1.25 times their own power, with every SRAM at its busiest
macro type's rate. The SRAM figures are estimates from the requirements,
scaled by the access rates that each run measured.
