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
cycles as before (65 against 43 at seed 7). The cause is not traced further.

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

4. Not run
==========

Neither level was placed or timed again, so the slack of the grant paths is
not measured. What remains in one cycle at the top is the path from a slice's
request register through its arbiter to the grant copies under the slices,
which the bus stages had before. The bench does not check the seven-write
count or the one-cycle grant rules, which Spurge-CLS Interface, sections 8
and 9, state for a check to be written.
