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
9.30 mW in its SRAMs. The top's figure is in ``runs/signoff.csv``.

3. Not checked
==============

- Glitch power: the activity comes from a zero-delay simulation.
- The SRAM power is the Liberty view's here and the requirements' estimate
  scaled by access rate in the sign-off run. Neither is a measured figure.
