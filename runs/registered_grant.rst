================
Registered Grant
================

1. Cause
========

The top's worst setup paths at sign-off (run top-S3) were the grant round
trips. A slice's registered ``cmd_req`` or ``rsp_req`` crossed the strip to
its arbiter, and the combinational grant came back into the slice and on to
the output stage's gate enables and drive registers in the same cycle::

    spurge_cls:slack  setup -619.3 ps at SS in func on 2,690 endpoints
                      (TNS -287.2 ns), worst u_slice0/cmd_req to u_slice0/cmd_grant

The slices stand hundreds of microns from the arbiters at the strip's ends, so
the wires alone take much of the period, and the gate enables are timed
against the earlier clock of the gate.

A second fault stood in the output stage. ``favor_response`` was taken from
the count of write grants before the grant of the same cycle, and that count
ran whether or not a response waited. A local bench (not part of the
repository) reproduced the seven-write check of the mutation record, section
7, with twelve write commands queued in every slice behind reads that filled
the command port and a response port held full.

2. Fix
======

The seven-write count (commit ``fda6159``) now counts only write grants while
a response waits and restarts when that response is granted. The seventh
grant is seen in its own cycle.

The grant is then registered at the top (this change). Each bus stage keeps
one more copy of its slice's choice, beside the slice's pins, and that copy
drives ``cmd_grant`` or ``rsp_grant``. The slice loads every offered word into
its drive registers at the end of the cycle of the offer, granted or not, so
the word is on ``dout`` in the cycle in which the grant arrives and the stage
captures it then, as before. The command path therefore keeps its length, and
an uncontended read still reaches ``mcmd_valid`` in 10 cycles.

Because the slice learns of a grant one cycle after its offer, the output
stage was changed in these ways:

- A line is raised in the cycle after an offer of its kind only while a second
  word of that kind waits, and the grant then picks which of the two is
  offered.
- A refused word stays offered while both request lines are low. The
  arbiters keep a register of each refusal and count such a slice as
  requesting, so a refusal costs the port no cycle.
- The arbiters grant the source served least recently first, since a slice's
  offer can lapse for a cycle while it offers a word of the other kind.
- A staging register whose word is granted can be read into in the same
  cycle, and a return can enter the response queue as its last word is
  granted. Without these the staging registers turned over every 4 cycles
  and the read stream to one slice took a request every 2.178 cycles.
- No slice gate opens on a grant. The drive gates open on the request
  registers, and the grants reach only load multiplexers, pointers and the
  offer logic.

The slice's ports are unchanged. The grants take the ordinary input budget of
470 ps in the slice's constraints in place of 706 ps.

3. Results
==========

The local seven-write bench gave the counts in the table below, for the write
commands that each slice sent after its response began to wait.

======================  ==========  =============  =============
Slices with writes      Before      Seven-write    Registered
                                    count fixed    grant
======================  ==========  =============  =============
all four                8 in each   7 in each      7 in each
two at a time           not run     7 in each      7 in each
one at a time           not run     0 to 2         7 in each
======================  ==========  =============  =============

With the count fixed, a slice alone at the command port ran out of write data
read from staging, and its response took its turn early. With the registered
grant a response offered in the cycle after a write command no longer keeps
the word when it is refused, so the slice alone sends seven as well. Before
that rule was added, every slice sent one to three.

The bench figures over seeds 1 to 24 (``make seeds``) are given in the table
below, before the two changes (commit ``cf744cb``, seeds 1 to 8) and after
them.

=========================  ========  ===============  ==============
Figure                     Goal      Before           After
=========================  ========  ===============  ==============
``sustained_rate_pct``     >= 99.5   99.76 to 99.95   99.35 to 99.92
``alloc_rate_pct``         >= 99.5   100.00           100.00
``read_command_cycles``    <= 10     10 (10 to 10)    10 (9 to 10)
``page_loop_cycles``       <= 6      6                6
``slice_interval_cycles``  <= 2.01   2.000            2.000
=========================  ========  ===============  ==============

The sustained rate is 99.79% at seed 1, the run that the sign-off command
judges, and falls below 99.5% at seeds 7 and 12 (99.35% each). In those runs
one slice takes a burst of requests, its command queue runs out of credits
and the router stalls. A local probe showed that every cycle in which the
response port idles with a response waiting is one in which that response's
slice offers a write command, and there are about half again as many such
cycles as before (65 against 43 at seed 7). Section 4 traces the cause.

The RTL checks and coverage are recorded in the mutation record, section 8.

The slice was synthesized alone (``orfs_synth.sh`` with ``flow/cls_slice``'s
settings and 4 threads, no later stage) on the RTL before and after the two
changes. It still maps, with the counts given in the table below (area with
the macros, um2).

===============  ========  =======  =====  ========
RTL              Cells     Flops    Gates  Area
===============  ========  =======  =====  ========
``cf744cb``      42,613    7,897    96     14,227.2
this change      42,468    7,892    96     14,253.7
===============  ========  =======  =====  ========

The flop count stays within the 16 chains of 500 (8,000) of the slice.

4. Response turn
================

4.1 Cause
---------

A probe bound into a local build of the bench (not part of the repository)
printed the output stage of every slice in each cycle of ``test=workload`` at
seed 7. The acceptances are lost in a burst to ``u_slice1`` (cycles 69,360 to
69,460 of the run). In that burst the slice's response was held, and its
write commands stopped, in 51 of 101 cycles, and in 29 of them a write command
was ready to be offered. An excerpt is given in the table below, where
``cq`` is the count of the slice's command queue.

======  =========  ===========  =========  ===========  ====  ===========  ====  =======
Cycle   cmd_req    cmd_grant    rsp_req    rsp_grant    held  write_ready  cq    credits
======  =========  ===========  =========  ===========  ====  ===========  ====  =======
69,381  1          0            0          0            0     1            8     5
69,382  0          1            1          0            1     1            9     5
69,383  0          0            1          1            1     1            10    4
69,384  1          0            0          0            0     1            10    5
69,385  0          1            1          0            1     0            10    5
69,386  1          0            1          1            1     1            10    5
======  =========  ===========  =========  ===========  ====  ===========  ====  =======

The registered grant reaches the slice one cycle after its offer, so the
slice can raise ``cmd_req`` again only when a second command stands behind
the offered one (rule 2), and a waiting response fills the cycles between
write commands. ``rsp_turn`` counted every such response that followed a
cycle without a write offer as taking its turn, whatever waited behind it.
The response port is contended by four slices, so these responses were often
refused, and each refusal set ``held`` and blocked ``write_allowed`` until the
response was granted. In cycle 69,383 the response behind a held one is
offered while a write command is ready, is refused in 69,384 and holds
the slice again in 69,385. With the commands leaving at about one in four
cycles, the command queue filled, credits ran out in 120 cycles and the
slice refused requests::

    69437 cmd_req 0 cmd_grant 1 rsp_req 1 held 0 cq 16 credits 0 in_valid 1 in_ready 0

Before the change (commit ``cf744cb``) the grant came in the cycle of the
offer, a response was raised only with no write command ready, and no command
queue passed 7 entries in the same run.

4.2 Fix
-------

The early turn now also requires that the slice holds no command, neither in
its command queue nor in the output stage (``command_waits`` in
``cls_output_stage``, commit ``009bf3d``). A response offered in a gap
between commands no longer keeps the word when refused, so the commands
already formed leave first. A response that takes its turn with nothing
behind it still keeps the word, as ``test=control`` checks, and the count of
seven is unchanged. Rules 5 and 6 of Spurge-CLS Specification, section 3.2,
and the interface's row on the response and commands of one slice state the
new condition. The ports, the grant register and the command path are
unchanged.

A first version blocked the early turn only while a write command was ready
in the output stage. It lifted seeds 7 and 12 to 99.84% and 99.95% but left
seed 10 at 99.42%, where a response offered beside a refused read command
still took its turn with a write fetched behind the read. Requiring an empty
command path removed that case.

4.3 Results
-----------

The figures of ``test=workload`` at seed 7 from the probe are given in the
table below. A lost cycle is one with ``req_valid`` high and ``req_ready``
low after the first 200 cycles. An idle response port counts the cycles in
which no source is chosen while a slice's output stage holds a response.

======================================  ============  ============  ===========
Figure at seed 7                        ``cf744cb``   ``64b3011``   ``009bf3d``
======================================  ============  ============  ===========
``sustained_rate_pct``                  99.84         99.35         99.92
Lost acceptance cycles                  6             25            3
Deepest command queue (slice)           7             16 (1)        11 (3)
Cycles without credits                  0             120           0
Idle response port, response waiting    37            63            51
Cycles with ``u_slice1`` held, all run  not probed    2,000         848
Of those, with a write command ready    not probed    1,049         189
======================================  ============  ============  ===========

``make seeds FIRST=1 LAST=24 JOBS=2`` passed all 288 runs on commit
``009bf3d``. The bench figures before the registered grant, after it and
after this change are given in the table below. The sustained rate of
``cf744cb`` at seeds 9 to 24 comes from ``test=workload`` alone, in a local
build of the same bench, and its other figures from seeds 1 to 8.

=========================  ========  ===============  ===============  ===============
Figure                     Goal      ``cf744cb``      ``64b3011``      ``009bf3d``
=========================  ========  ===============  ===============  ===============
``sustained_rate_pct``     >= 99.5   99.76 to 99.97   99.35 to 99.92   99.71 to 99.95
at seed 7                  >= 99.5   99.84            99.35            99.92
at seed 10                 >= 99.5   99.92            99.69            99.89
at seed 12                 >= 99.5   99.79            99.35            99.82
``alloc_rate_pct``         >= 99.5   100.00           100.00           100.00
``read_command_cycles``    <= 10     10               10 (9 to 10)     10
``page_loop_cycles``       <= 6      6                6                6
``slice_interval_cycles``  <= 2.01   2.000            2.000            2.000
=========================  ========  ===============  ===============  ===============

The local seven-write check was repeated with a slice bench built for this
record (not part of the repository). One slice held twelve allocating
writes at a refusing command port, then answered a read of an invalid line
while its response port refused every word. With the command port granting
every cycle, every second cycle and every third cycle, the slice sent
exactly seven write commands before its response was taken and the other
five after it, on ``64b3011`` and on ``009bf3d`` alike.

5. RTL checks
=============

``make check-rtl JOBS=2`` passed the lock, design, bench and mutant checks at
both levels on commit ``009bf3d``, with no bench change. The counts are given
in the table below.

==========  =======  ==========  ========  ==================================
Level       Draw     Caught      Bar       Survivors
==========  =======  ==========  ========  ==================================
cls_slice   all      26 of 30    26 of 30  2, 17, 18, 23
cls_slice   control  17 of 20    14 of 20  92, 99, 100
spurge_cls  all      26 of 30    26 of 30  9, 14, 27, 32
spurge_cls  control  16 of 20    14 of 20  93, 96, 103, 105
==========  =======  ==========  ========  ==================================

The counts and survivors are those of the mutation record, section 8, and
keep its reasons. Mutant 96 (``rsp_turn_last`` stuck at 1 in slice 3) again
lets every refused response keep the word. It now stands for the cause traced
above, since it brings back holds beside waiting commands, but the bench
reports the sustained rate as a figure and does not fail on it.

``make coverage JOBS=2`` reached 615 of 620 lines (99.2%) and 274 of 278
branches (98.6%) at the slice, and 1,016 of 1,025 lines (99.1%) and 451 of
458 branches (98.5%) at the top, against 90% each, the same as before.


6. Not run
==========

Neither level was placed or timed again, so the slack of the grant paths is
not measured. What remains in one cycle at the top is the path from a slice's
request register through its arbiter to the grant copies under the slices,
which the bus stages had before. The bench does not check the seven-write
count or the one-cycle grant rules, which Spurge-CLS Interface, sections 8
and 9, state for a check to be written.

The response turn adds the command queue's ``head_valid`` and the output
stage's command count to ``rsp_turn``, whose register feeds only ``held``.
The slice was not synthesized again after it. Seeds beyond 24 and gate-level
runs were not made. The two local benches of section 4 are not kept, and the
bench does not check the early turn either.
