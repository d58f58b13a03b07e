===================================
Closure by violation class, round 4
===================================

1. Runs
=======

This round rebuilt the slice from an empty build folder. The first build
(slice-E5) carried a new macro halo in the slice's power grid and was judged
by run slice-S7. The second (slice-E6) adds the slot table fix of the run
record on the lost response and a span limit on the slice's clock gate
copies, and was judged by run slice-S8. A third (slice-E7) sizes the gate
copies at the tree's stage, and was judged by run slice-S9. The top was not
built on any of them, so its
figures remain those of top-S3 on the views of slice-E4. The runs are listed
in the table below. All flow stages ran on 8 threads and every sign-off run
on 6 jobs.

=========  ==========  ========================================================  ==========
Run        Level       What ran                                                  Commit
=========  ==========  ========================================================  ==========
slice-E5   cls_slice   flow from synthesis with the grid's 1 um macro halo       ``b64d64a``
slice-S7   cls_slice   sign-off of slice-E5                                      ``a8a28b9``
slice-E6   cls_slice   flow with the slot table fix and 20 um gate copy spans    ``8f4ed68``
slice-S8   cls_slice   sign-off of slice-E6                                      ``66ae2f8``
slice-E7   cls_slice   flow with the gate copies sized at the tree's stage       ``36b8a65``
slice-S9   cls_slice   sign-off of slice-E7                                      ``b871e42``
=========  ==========  ========================================================  ==========

The slot table fix was merged while slice-S7 ran, so its ``rtl`` check
compared the netlist of slice-E5 with the fixed RTL and failed on the 512
tag registers of the slot table, as it must. Its mutant and bench checks ran
with the testbench of commit ``a8a28b9``. Its layout, timing, clock and IR
figures are those of slice-E5.


2. Slice IR drop
================

Run slice-S5 put its worst VDD drop, 0.681% against the 0.5% limit, at
``u_slot_table.u_flag_gate.u_icg`` (24.7, 63.99), and the map showed a
single hot row along the west edge just above the low staging macro. A
listing of every row rail against the M2 to M3 vias of its net found that
row's VDD rail (``ROW_233``, y 63.99) with one via over its first 38 um,
against at most one strap pitch (5.4 um) on every other rail.

The tap cells cut the rows 2 um from each macro, and the macro grid's halo of
2 um removed the core straps within the same band. The core M5 straps then
began at y 63.972, 9 nm short of the via that the rail at 63.99 needs, so
that rail fed 35 um of cells from its east end. With a halo of 1 um
(commit ``b64d64a``) the straps cross the rail and it gets 22 vias west of
x 36. The figures are given in the table below.

===========================  ======================  ======================
Figure                       slice-S5                slice-S7
===========================  ======================  ======================
Worst VDD drop               4.76 mV, 0.681%         1.83 mV, 0.26%
Worst VSS drop               \-                      1.84 mV, 0.26%
Sign-off ``ir``              open                    passes
===========================  ======================  ======================

The sign-off command reported the pending row as no longer needed::

  FAIL  ir           2 of 3 items passed, 1112 s
          fail pending/*: nothing fails under the pending row cls_slice:ir: remove the row

The row was removed. The top's grid cuts its rows and its macro grids at the
same 2 um, so the same rail may stand unconnected beside the slices and the
directory macros. That was not checked in this round.


3. Slice clock slew and port-register skew
==========================================

Run slice-S7 read 105.6 ps of clock slew at TT (limit 60 ps) and the latest
port-register arrival at ``u_request_queue.stage_data[399]``::

  fail slew/func/TT: 105.65 ps (at most 60), u_request_queue.stage_data[399]$_DFF_P_/CLK; 11 of 7897 pins over
  fail port_skew/func/SS/clk: 0.086381 ns (at most 0.0588), u_request_queue.stage_data[399]$_DFF_P_/CLK at 0.369, mean 0.2826

The register's gate copy, ``u_request_queue.u_input_gate.u_icg_split14``
(ICGx8DC), has 32.5 ps of slew at its output, and the wire to its 18 sinks
adds 28 to 34 ps while the slew grows to 97 to 106 ps. The split of the gates
limited each copy to 24 sinks but not their span, and in slice-E5 the sinks
of one copy spanned up to 56.5 um. The split now also bisects a copy's sinks
until they span at most 20 um (commit ``8f4ed68``), which gave 661 copies
against 470. That commit's message put the span of the copy above at 40 um,
but the box it measured held the copy's own place as well as its sinks.

Run slice-S8 showed that the span was not the main cause. Slew and skew came
out much as before, behind copies of the return buffer::

  fail slew/func/TT: 98.716 ps (at most 60), u_return_buffer.g_entry[0].data[205]$_DFF_P_/CLK; 33 of 7897 pins over
  fail port_skew/func/SS/clk: 0.083224 ns (at most 0.0588), u_return_buffer.g_entry[0].data[205]$_DFF_P_/CLK at 0.3691, mean 0.2859; 58 of 2562 port registers over

The distance from each copy to the centre of its sinks was then listed after
each stage, as given in the table below.

==================  ==============  ==============  ==============
Database            Worst distance  Over 5 um       Over 10 um
==================  ==============  ==============  ==============
slice-E6, tree      2.7 um          0               0
slice-E6, grt       2.8 um          0               0
slice-E6, ECO       33.6 um         181             72
slice-E5, final     29.1 um         194             69
==================  ==============  ==============  ==============

The ECO swaps the copies of more than 8 sinks to ICGx6p67DC and ICGx8DC,
which are wider, and legalizes only new and resized cells with every other
cell locked. In the full pin band the larger copies were pushed up to
33.6 um from their sinks, whose clock then crossed that wire. The tree's
stage now makes the swap before the tree is built, while every cell can
move, as the top's tree stage does, and the ECO no longer resizes the copies
(commit ``36b8a65``). Run slice-E7 carries that change. After its detailed
route no copy stands more than 3.1 um from its sinks, and run slice-S9
passes every clock item::

  clock slew 57.3 ps at TT (limit 60), port-register skew 31.4 ps at SS (limit 58.8)

The same copies had made the port registers' clocks late, and the hold
misses of ``ret_data`` and ``in_data`` came from them. In slice-S9 hold
passes at SS (+22.1 ps) and TT (+4.7 ps) and misses by 9.0 ps at FF, against
-60.8 ps in slice-S8.

The span limit also lengthened the path from ``rst_n`` into the copies'
enables, whose ``~rst_n`` term now reaches 661 copies. It is the worst setup
path of slice-S8 (-22.3 ps at SS, against -24.9 ps on ``rsp_grant`` in
slice-S7).


4. Lost response and mutants
============================

The slot table wrote a waiting request's tag into slot 63 while no slot was
free, and the request holding that slot then answered with the wrong tag.
The cause, the fix and the new case are recorded in the run record on the
lost response, which also describes the seed regression (``make seeds``)
that now runs in CI. The two new bench checks that brought the slice's
mutant count from 24 to 27 of 30 are recorded in the mutation record,
section 6.

With the fix in place, the top's mutant check in CI at commit ``f98326c``
caught 25 of 30 against its bar of 26, where it had caught 27 before the
fix::

  FAIL  mutants      1 of 2 items passed, 690 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

Mutants 6, 9 and 99 had been caught by ``test=control``, and their change
let the slot table fault show there. Mutants 6 and 99 change the turn
between a slice's write commands and its response in the output stage, and
9 holds the return buffer's second spare request low. A new check in ``test=control``
(commit ``28cfd45``, mutation record, section 7) catches mutant 6, and the
top's count is 26 of 30 again, so the pending row that stood for a while
was removed. While writing it, the bench found that the RTL does not keep
the documented turn of seven write commands ahead of a waiting response
(eight in three slices, six in the fourth). That stands open.


5. Slice figures
================

The sign-off figures of the slice runs are compared in the table below.
Slack is at SS in ``func`` unless a corner is named.

=======================  ==============  ==============  ==============  ==============
Figure                   slice-S5        slice-S7        slice-S8        slice-S9
=======================  ==============  ==============  ==============  ==============
Verdict                  OPEN            FAIL            FAIL            FAIL
Setup                    -31.8 ps        -24.9 ps        -22.3 ps        -6.7 ps
Hold, SS                 -17.7 ps        -36.9 ps        -24.7 ps        +22.1 ps
Hold, TT                 -33.6 ps        -54.4 ps        -48.6 ps        +4.7 ps
Hold, FF                 -42.2 ps        -64.6 ps        -60.8 ps        -9.0 ps
Clock slew, TT           68.3 ps         105.6 ps        98.7 ps         57.3 ps
Port-register skew, SS   67.8 ps         86.4 ps         83.2 ps         31.4 ps
IR drop, VDD             0.681%          0.26%           0.47%           0.529%
Electrical               passes          passes          5 pins          passes
DRC markers              0               0               0               2 (V1.S.2)
Mutants caught           24 of 30        27 of 30        27 of 30        27 of 30
Cell area                6,750 um2       6,750 um2       6,828 um2       6,851 um2
=======================  ==============  ==============  ==============  ==============

Slice-S7 failed on ``rtl`` (section 1) and on ``ir`` only through the
pending row that its drop no longer needed. Slice-S8 failed on
``electrical`` and on the same stale row, and slice-S9 on ``ir``, ``drc``,
``record`` (the figures of ``runs/signoff.csv`` were those of slice-S5) and
two stale rows (``clocks``, ``electrical``). The rows and the figures now
follow slice-S9.

The drop of slice-S9 lies at ``clkbuf_4_0_0_clk`` (36.9, 25.1), a tree
buffer (BUFx12f) at the west end of a row beside the low staging macro, the
same place as in slice-S8. The nearest VDD strap is 2.4 um east, and the
west end of the row has none, so the buffer's current flows along the rails::

  fail drop/VDD: 0.52871 % (at most 0.5), 3.7 mV at clkbuf_4_0_0_clk (36.936, 25.11)
  fail drop/VSS: 0.50929 % (at most 0.5), 3.56 mV at clkbuf_4_0_0_clk (36.936, 24.84)

The two V1.S.2 markers of slice-S9 are of the rule that the top's route also
breaks twice. They came from the ECO's detailed route and were not traced.
The listing of rail gaps was also run on the top's grid (on the views of
slice-E6), and no rail there runs more than 4.7 um from a row end to its
first via.


6. Not done in this round
=========================

- The top was not built on a slice with the slot table fix. Its figures and
  the own checks over both levels remain those of top-S3 on slice-E4, which
  predates the fix.
- The slice's remaining misses: setup -6.7 ps on 5 endpoints, hold -9.0 ps
  at FF, the drop beside the low staging macro (0.529%) and two V1.S.2
  markers.
- The grant round trips, the clock distribution over both levels, the
  slice's hold, the top's hold, slew, DRC and IR, as in the round 3 record.
- The repair buffer on the top's clock net in front of
  ``u_core_reset.stage1`` (top-S3) is not present after the top's tree stage
  on the views of slice-E6, where that register hangs on a tree leaf buffer,
  so it is added later, by the global route's repair. Not traced further.
