=============================================================
Output-word trials and the slice rebuilt, round 14
=============================================================

1. Runs
=======

This round rebuilt the slice with the two layout repairs that slice-S19
asked for, signed it off again, gave the power check an activity run
that it can use, and measured where full load and the mixed stream lose
throughput, with fifteen settings of the output stage's offer rules. No
RTL changed. The runs are listed in the table below. Flow stages ran on
8 threads, the sign-off on 6.

=============  ==========  ==========================================================  ===========
Run            Level       What ran                                                    Commit
=============  ==========  ==========================================================  ===========
slice-E15      cls_slice   main's slice flow from the floorplan on, on slice-E14's     ``e048b52``
                           synthesis and scan (their inputs had not changed)
slice-S20      cls_slice   sign-off of slice-E15                                       ``2452fd3``
output word    spurge_cls  bench runs ``workload`` and ``rates`` at seeds 1 to 4       ``e048b52``
                           with ``closure14/output_policies.patch`` applied
=============  ==========  ==========================================================  ===========


2. V1 spacing and the slice's die
=================================

Slice-S19 failed ``drc`` on one V1.S.2 marker (V1 corner-to-corner
spacing, 23 nm) in slice-E14's own routing, and ``goals`` on a die of
30,007 um2 against 30,000. The top's detailed route already widened the
router's V1 spacing to 23 nm for its session (round 10 record, section
6), since the technology LEF gives V1 only 18 nm. Commit ``e048b52``
moves that code to ``flow/common/v1_spacing.tcl``, which the slice's
route and ECO and the top's route and ECO now use, and puts the file in
those stages' digests. The slice floorplan still sizes the core at 52%
of its synthesized cells and macros, but drops whole rows until the die
is within 30,000 um2.

============================  ==========================  ==========================
Figure                        Slice-E14                   Slice-E15
============================  ==========================  ==========================
outline                       \-                          174.744 x 171.450 um
die area                      30,007 um2                  29,960 um2
detailed route passes         8 (19,231 to 0 markers)     6 (18,928 to 0 markers)
detailed route                5,503 s, 20.6 GB            5,289 s, 20.4 GB
============================  ==========================  ==========================

The detailed route's extraction read setup -0.55 ps (299 endpoints, the
worst into ``u_page_loop``'s leaf buffer) and hold -8.25 ps. The ECO resized
43 cells for setup (33 of them to another threshold flavor), which gave
+35.5 ps, inserted 2,294 hold buffers, changed 4,635 nets, and routed
clean again in 7 passes (18,868, 3,217, 2,509, 52, 12, 12 and 0 markers)
in 4,983 s at 23.1 GB. The flow's own figures after the ECO and at the
final stage are setup +22.4 ps at SS and hold +10.4 ps at FF. The final
stage took 259 s, and the pictures ``runs/cls_slice/place.png`` and
``route.png`` now show slice-E15.


3. Where full load loses
========================

The bench's full load offers a request every cycle, so both ports must be
busy in nearly every cycle: each accepted request takes one memory command
and one response, and either port takes one word a cycle. The probes in
``runs/closure14/probe_ports.sv`` and ``probe_waits.sv`` were bound into
the bench at ``e048b52`` and the first full-load window of seed 1 (10,201
cycles, 88,281 to 100,277 ns, 99.21% accepted) was read with
``runs/closure14/offers.py``. The bench was built as ``make seeds`` builds
it, with the two probe files added to the Verilator command, and run with
``+test=workload +seed=1 +probe +probe_from=88281 +probe_to=100277``. The
output of ``offers.py`` is summarized below.

==============================================  ==========
Event in the window                             Cycles
==============================================  ==========
response port granted nothing                   232
command port granted nothing                    117
``req_ready`` low                               80
==============================================  ==========

In the 232 cycles without a response grant, no slice had its response
line up. The slices were offering a write command with one or two
responses queued in 369 slice-cycles, and a read command alone with one or
two responses queued in 201. In the 117 cycles without a command grant,
the slices were offering responses in 363 slice-cycles. Each slice chooses
between a write command and a response for its single output word from
its own state, with the previous cycle's grant still unknown, so all four
can choose the same port.

The slices refused the router in 211 slice-cycles. There was no free
staging slot in 59 of them, a full return buffer stopped a write in 58,
and the request queue was full in 87, in 31 of these with no command
credit. The 667 responses of the whole run that waited over 600 cycles were
all read data that had been drained into the staging buffer. Each was
read from it 584 to 2,785 cycles after acceptance and granted 4 to 17
cycles after that, so the wait is for the staging read. While a staging
register holds a response, a write command that wants a staging read
gets it, and otherwise the two take turns. At full load, where write
commands nearly always wait, a staged response is read only in the gaps.


4. Output-word rules tried
==========================

``runs/closure14/output_policies.patch`` adds settings to
``cls_output_stage`` that the bench sets by plusargs, with main's rules as
the default. The settings are described in the table below.

=================  ============================================================
Setting            Rule
=================  ============================================================
``policy=0``       main's rule: a ready write command takes the word, a
                   response goes only without one, at most 7 writes in a row
``policy=1``       as 0, but a read behind an offered write waits while a
                   response goes, so that it can go beside the next response
``policy=2``       responses first, a write after ``turn`` response grants
``policy=3``       writes first, unless the last write offer was refused
``policy=4``       responses first, unless the last response offer was
                   refused or ``turn`` responses were granted
``policy=5``, 6    a refusal turns the slice to the other kind; 5 without the
                   rule that a refused response keeps its turn, 6 with it
``policy=7``       as 1, only while the slice's last command offer was granted
``policy=8``       as 7, and a refused read with a write behind it waits while
                   a response goes
``writes=3``       at most 3 writes in a row while a response waits
``fetch=1``        staged responses may take both staging registers
``return=1``       returned data enters the response queue whenever it has
                   room, not only when it is empty
=================  ============================================================

Each setting ran ``rates`` and ``workload`` at seeds 1 to 4 on a
Verilator build of the bench with the patch (for example
``+test=workload +seed=2 +policy=7 +return=1``). The mixed-stream interval,
the worst and mean full-load rate over the four seeds (each the worst of
its four windows) and the longest response wait are given below. The
goals are 2.01 cycles, 99.5% and 600 cycles.

======================================  ===============  =================  ==========  ============
Setting                                 Mixed interval   Full load worst    Mean        Longest wait
======================================  ===============  =================  ==========  ============
``policy=0`` (main)                     2.199 to 2.231   98.07              98.43       3,114
``policy=1``                            2.078 to 2.094   96.88              97.19       2,470
``policy=2 turn=3``                     2.052 to 2.088   95.46              96.03       542
``policy=3``                            2.078 to 2.094   95.08              95.30       741
``policy=4 turn=4``                     2.044 to 2.094   95.86              96.27       1,596
``policy=5``                            2.016 to 2.058   96.18              96.41       1,732
``policy=6``                            2.016 to 2.058   96.20              96.44       1,400
``policy=7``                            2.078 to 2.094   97.80              98.17       2,563
``policy=8``                            2.078 to 2.094   97.02              97.20       2,845
``policy=0 writes=3``                   2.199 to 2.231   98.33              98.53       2,444
``policy=0 fetch=1``                    2.266 to 2.280   97.23              97.37       728
``policy=0 return=1``                   2.166 to 2.182   98.25              98.56       2,527
``policy=7 return=1``                   2.000 to 2.016   97.82              98.27       2,388
``policy=7 return=1 fetch=1``           2.000 to 2.024   96.60              96.98       470
``policy=8 return=1``                   2.000 to 2.016   97.34              97.38       2,854
``policy=0 return=1 writes=3``          2.166 to 2.182   98.11              98.33       2,380
======================================  ===============  =================  ==========  ============

Every rule that gives the word to responses more often, or gives staged
responses more of the staging registers, bounds the wait or shortens the
mixed stream's interval and costs full load 0.3 to 3 points. None reaches
99.5%. In the mixed stream, read data mostly reaches the output through
the staging buffer, which has one port. Over 29,300 to 31,300 ns of seed
1's mixed stream, 337 read responses took that path (a drain and a
staging read each) and 15 went straight from the return buffer under
main's rules. A read and a write then need four accesses of the port in
the four cycles that they may take, counting the write data's own write
and read. Under ``policy=7 return=1``, where returned data enters the
response queue whenever it has room, 100 went straight and 321 through
the staging buffer, and the interval reached 2.000 at three seeds and
2.016 at the fourth.

The trials point to a shortage of staging registers and of knowledge at
the output word rather than to a wrong priority. Write data and staged
responses share two staging registers, and the slice decides its next
offer a cycle before it sees the grant of the last. The patch applies to
``e048b52`` and changes no behaviour at its default settings.


5. A third staging register (trial)
===================================

``runs/closure14/staging_register.patch`` holds the settings above and a
third staging register in ``cls_output_stage``, with its source code,
free, fetch, release and queued logic, clock gates and assertions. Staged
responses enter the response queue in turn over the three registers.
Two more settings were added: ``fetch=2`` keeps a free register for a
ready staged response while no register holds one, and ``push`` orders
entry into the response queue (1 in turn after the kind last pushed, 2 a
response without data whenever the last push was of another kind; main
pushes a staged response first, then returned data, then a response
without data). All twelve bench runs pass at seed 1 with no setting and
with ``fetch=2``, apart from ``workload`` and ``rates``, which miss their
goals as on main. The register adds 586 flops to a slice, counted from
the RTL (512 data bits, 68 word bits and 6 control bits), and two clock
gates. It was not synthesized.

======================================  ===============  =================  ==========  ============
Setting, three registers                Mixed interval   Full load worst    Mean        Longest wait
======================================  ===============  =================  ==========  ============
none                                    2.144 to 2.164   98.70              98.96       2,383
``fetch=1``                             2.110 to 2.156   98.47              98.72       2,599
``fetch=2``                             2.129 to 2.143   98.64              98.84       2,553
``push=1``                              2.150 to 2.165   98.60              98.99       2,135
``policy=7 return=1``                   2.000 to 2.001   98.71              98.89       2,479
``policy=7 return=1 fetch=2``           2.000 to 2.001   98.64              98.81       2,710
``policy=7 return=1 push=1``            2.000            98.37              98.73       2,103
``policy=7 return=1 push=2``            2.000            98.67              99.01       2,427
``policy=7 return=1 fetch=2 push=1``    2.000            98.36              98.73       1,958
======================================  ===============  =================  ==========  ============

With ``policy=7 return=1`` the mixed stream meets its goal at every seed,
and full load gains about half a point over two registers, but no setting
reaches 99.5% or bounds the wait. With three registers and no setting,
counters added for the trial (not kept) put, at seed 1, the long waits on responses without data waiting
to enter the response queue (up to 2,147 cycles, against 339 with two
registers), and staged responses then waited at most 270 cycles for a
register. With ``fetch=2 push=1`` the probe of section 3 again finds
mostly staged responses over 600 cycles (216 of 246, read from the
staging buffer up to 1,786 cycles after acceptance), so each rule moves
the wait from one queue to the next. A bound needs an order that spans
the fetch, the entry into the response queue and the output word, such
as oldest first by acceptance, and that has not been tried.


6. Power activity
=================

Slice-S19 gave ``power`` and ``ir`` an error, because both take their
activity from the workload run and the workload run fails its throughput
and wait goals. Commit ``1b7222c`` adds the bench plusarg ``+activity``,
which skips exactly those two goals and keeps every other check, and
names ``test=workload +activity`` as the power run of both levels. The
goals stay judged by the workload's own bench run, which is still listed
as failing. The SRAM power of ``[power.macro_mw]`` was measured again on
the present full-load mix, over the first window, as given below.

================  ==================  ==================  ==========
Macro             Old rate, mW        New rate, mW        Instances
================  ==================  ==================  ==========
fakeram_256x128   0.2035, 0.690       0.1915, 0.655       8
fakeram7_64x256   0.4203, 1.529       0.4787, 1.728       16
fakeram7_256x34   0.9988, 1.998       0.9921, 1.985       1
================  ==================  ==================  ==========

7. Slice-S20
============

Sign-off run slice-S20 (``signoff run signoff/cls_slice.toml -j 6
--record``, commit ``2452fd3``, on slice-E15) took 39 minutes on 6 threads
and ended as below. Its log is kept in
``runs/cls_slice/signoff_slice-S20.txt``.

::

    SIGNOFF FAIL cls_slice (not signed off): 20 passed; failed: power, drc,
    goals; open: bench, coverage, mutants, gatesim, ir

Power, DRC and goals failed only because their rows still stood in
``signoff/pending``: each had every item pass, and the command asks for
such a row to be removed, so they have since been removed. With those
rows gone, the one new miss is the IR drop, which is now listed. The
figures set against slice-S19 are given below.

===============================  ==========================  ==========================
Figure                           Slice-S19 (slice-E14)       Slice-S20 (slice-E15)
===============================  ==========================  ==========================
setup, SS, TT, FF                +19.9, +209.3, +304.7 ps    +14.7, +173.3, +254.1 ps
hold, SS, TT, FF                 +29.8, +17.9, +7.5 ps       +45.1, +26.4, +12.0 ps
clock slew, TT                   45.1 ps                     40.9 ps
port-register skew, SS           37.2 ps                     37.8 ps
DRC markers in judged rules      1 (V1.S.2)                  0
die area                         30,007 um2                  29,960 um2
power at full load, TT           not judged                  36.68 mW
IR drop, VDD and VSS             not judged                  0.701% and 0.691%
===============================  ==========================  ==========================

The drop exceeds the slice's limit of 0.5% only at one spot. The worst
node, 4.91 mV, is at (63.67, 141.21), where the clock buffers
``clkbuf_leaf_49_clk`` and ``sram_clock_buffer0`` stand at the west end of
a row beside the north-west macro. Over the rest of the slice, taken in
15 um squares, the drop stays under 1.8 mV (0.26%). Slice-S18 read 0.289%
on VDD at 34.12 mW on the previous RTL and floorplan. In the final
database both buffers are BUFx12f cells stacked in two rows at x = 63.18
um, the first site east of the leaf macro (``u_page_loop.u_leaf.u_ram``,
which ends at 61.06 um). Their rails begin at 63.07 um, and the nearest M5
strap that reaches them stands at 66.31 um, since the straps over the
macro (50.74 and 56.14 um) stop at its edge. Two strong clock buffers
thus draw their current along about 3 um of M1 and M2 rail. Keeping such
buffers off a row's end, or a strap at the macro's east edge, are the
candidates, and neither has been run.



8. Still open
=============

- The mixed stream, full load and the response wait miss their goals on
  main's RTL (sections 3 to 5). The trials met the mixed stream but
  reached at best 98.71% at full load, and no setting bounded the wait.
  Coverage, mutants and the gate-level runs cannot be judged while those
  runs fail.
- The slice's IR drop of 0.70% against 0.5%, at one spot (section 7).
- The top has not been built on main's RTL, and the crossing entries of
  round 13 wait for its final database.
- The power reports by load were not made again, and the quarter-load run
  keeps the old mix.
- The own checks over both levels need the top's netlist and were not run.
