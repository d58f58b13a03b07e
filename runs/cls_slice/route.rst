=========================
cls_slice routing
=========================

1. Run
======

The slice was built with ``make -C flow slice`` from the clock-tree database
of cls_slice clock tree, section 1. Global routing uses M2 to M6 for signals
and M4 to M6 for the clock, with a capacity adjustment of 0.25 on every
layer. Setup and then hold are repaired on global-route parasitics with
margins of 10 ps, the moved cells are legalized and their nets routed again.
Detailed routing then follows the guides on M1 to M6.

2. Global route
===============

The global route has no overflow. Its usage per layer is given in the table
below.

=====  =========  ========  =====  ========
Layer  Resource   Demand    Use    Overflow
=====  =========  ========  =====  ========
M2     527,088    190,980   36.2%  0
M3     712,401    223,725   31.4%  0
M4     548,080    169,266   30.9%  0
M5     625,630     59,122    9.5%  0
M6     482,270     75,024   15.6%  0
=====  =========  ========  =====  ========

Timing at the slow corner (setup) and at both corners (hold) before and after
repair on global-route parasitics is given in the table below. The wire
length is 502,066 um, and the design area after repair is 15,902 um2 (55%).

=============  ============  ============
Figure         Before        After
=============  ============  ============
Setup WNS      -37.6 ps      -30.4 ps
Setup TNS      -1,620.8 ps   -283.5 ps
Hold WNS       -23.0 ps      -1.6 ps
Hold TNS       not read      -5.4 ps
=============  ============  ============

Setup repair stopped with 14 endpoints still failing (``RSZ-0062``). Two
families remain. The first is a port into a clock-gate enable, whose gate is
clocked about 230 ps before the mean register arrival that the port budget
counts from (cls_slice clock tree, section 3)::

  397.7  397.7   clock network delay (propagated)
  705.6 1103.3 v input external delay
   16.5 1119.9 v cmd_grant (in)
   77.6 1259.1 v _58880_/Y (OR3x4_ASAP7_75t_L)
   16.4 1275.5 v u_output_stage.u_dout_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
  168.4 1344.4   clock network delay (propagated)
               -30.3   slack (VIOLATED)

The second runs into the write data of a pointer bank, whose clock arrives
at 306 ps against 455 ps at the launching flop. ``u_page_loop.init_busy``
selects the write word of every bit through a buffer tree of fanout 34,
and the path ends 28.6 ps late at ``wd_in[61]``.

Both come from the clock tree, not from the logic, so the fix belongs there:
a shallower tree behind the gates and an SRAM clock nearer the register
arrival.

3. Detailed route
=================

Detailed routing started with the global route above, timing not yet met by
about 30 ps. Its first iteration took about 16 minutes on 8 threads. The
violations left after each iteration are given below, and the run was still
in its fourth iteration when this record was written::

  [INFO DRT-0199]   Number of violations = 19659.
  [INFO DRT-0195] Start 1st optimization iteration.
  [INFO DRT-0199]   Number of violations = 3358.
  [INFO DRT-0195] Start 2nd optimization iteration.
  [INFO DRT-0199]   Number of violations = 2510.
  [INFO DRT-0195] Start 3rd optimization iteration.

4. Not checked
==============

- The routed database, fill, GDS, views and the sign-off run were not reached
  in this record.
- Antennas were not repaired, because the technology LEF of ASAP7 has no
  antenna rules.
