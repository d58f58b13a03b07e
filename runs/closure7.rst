===================================
Closure by violation class, round 7
===================================

1. Runs
=======

This round took on the three checks that failed on the slice of round 6
(slice-S12): setup on the grants, clock slew and the ``rtl`` check. It
also ran a trial of two top changes on the slice views of round 6. The
runs are listed in the table below. Flow stages ran on 8 threads, the
top's trial on 4, and the slice's sign-off run on 8 jobs.

=========  ==========  ============================================================  ===========
Run        Level       What ran                                                      Commit
=========  ==========  ============================================================  ===========
slice-E9   cls_slice   flow from synthesis; ECO with setup repair first; final       ``4aa410a``
                       stage with the clock leaf swap
slice-S13  cls_slice   sign-off of slice-E9 before the leaf swap                     ``e23e87e``
slice-S14  cls_slice   sign-off of slice-E9, recording its figures                   ``ba66b9f``
slice-S15  cls_slice   release run on slice-E9                                       ``00f780f``
top-G1     spurge_cls  trial from placement to global route on slice-E8's views      ``e27195b``
top-Y      spurge_cls  flow from synthesis on slice-E9's views (unfinished)          ``ba66b9f``
=========  ==========  ============================================================  ===========

Slice-E9 ran from synthesis to its route at commit ``bf8cce3``. Its first
ECO was stopped after the route read -11.6 ps of setup (section 5); the ECO
ran again at ``485bfd8`` and the final stage, GDS and views at ``4aa410a``.
Each of those commits changes only the script of the stage that ran
again. The RTL checks at ``bf8cce3`` gave the figures in the
table below, from the sign-off command with ``--only
lock,design,bench,mutants,coverage`` at each level and ``make seeds FIRST=1
LAST=24``.

===============================  ==========================================
Check                            Result
===============================  ==========================================
Bench at both levels             passes (sustained 99.87%, read 10 cycles)
Mutants, slice                   26 of 30, control 17 of 20
Mutants, top                     26 of 30, control 17 of 20
Seeds 1 to 24, twelve tests      288 of 288 runs pass
Coverage at both levels          passes
===============================  ==========================================


2. The ``rtl`` check: keep bytes of the staging words
======================================================

Slice-S12 found the next state of four registers different from the RTL::

  fail registers: 4 of 8059 registers' next states differ from the RTL:
       u_output_stage.command_queue[11], u_output_stage.command_queue[74],
       u_output_stage.response_queue[35], u_output_stage.response_queue[3]

Each is bit 0 of ``keep`` in an entry of the output stage's command or
response queue, loaded from a staging word. A staging word held its own
``keep`` byte in registers without a reset, written only when the word is
fetched: ``8'hff`` for a command (every fetched command is a write) and
``span(size)`` for a response (every fetched word names a staging
register as its source). Those registers therefore always equal a
function of the word's other fields, and synthesis replaced them by that
function: they are not in the final netlist. The check starts both designs
from matching states, where the RTL's free ``keep`` registers may hold any
value, so the queue's next state differed in states that no run reaches.
The gate-level runs, which start from reachable states after reset, passed
(24 of 24).

The fix is in the RTL (commit ``bf8cce3``): a staging word has no ``keep``
field, and the queues take ``word_keep(word)``, the same function of
``command``, ``write``, ``source`` and ``size`` that the registers always
held. Synthesis gives 42,728 cells against 42,843 before.


3. Slice setup on the grants
============================

Slice-S12 missed setup by 114.3 ps on 1,252 endpoints, all from
``cmd_grant`` or ``rsp_grant`` into ``u_output_stage.dout`` (section 3 of
the round 6 record). The grant takes an input budget of 470 ps (a share of
0.40 of the period), as every slice input did, and then chooses which of
two queued words is offered, through the source multiplexer and the
aligner to 512 drive registers: 660 ps of logic at SS.

The budget of 0.40 was set for inputs that come from a top register
through a repeated wire to the pin. The grants come from a copy register
in the slice's own bus stage, whose only load is the slice pin
(``cls_bus_stage``, ``u_slice_copy``). In top-X, after its tree and with
estimated wires, the copy's clock pin to the slice pin took:

=====================  ==========  ===========  ===========
Grant                  Copy, Q     Inverter     Wire
=====================  ==========  ===========  ===========
slice 0, command       113.4 ps    49.0 ps      31.8 ps
slice 3, command       147.3 ps    76.7 ps      11.3 ps
slice 0, response      93.3 ps     47.6 ps      196.3 ps
=====================  ==========  ===========  ===========

The response grant of slice 0 ran through two repeaters, since the placer
had drawn its copy toward the arbiter. Beside the pin, a copy needs about
200 to 240 ps. The grants now take a share of 0.25 (294 ps) in the slice's
constraints, which leaves the copy's clock to output, inverter and wire and
about 50 ps for the spread between the copy's clock and the slice's mean
arrival; the top places each copy beside its pin (section 6). The other
inputs keep 0.40. The integration notes say the same.

The budget split moves no path. The whole path, from the copy through the
slice's timing view, is timed at the top, and flat timing over both levels
decides it; neither was run on slice-E9 this round.


4. Slice clock slew
===================

Slice-S12 read 62.96 ps of clock slew at TT on 7 of 7,892 register pins
(limit 60 ps), all on one gate copy::

  fail slew/func/TT: 62.955 ps (at most 60), u_slot_table.g_field[19].status[0]$_SDFFCE_PN0P_/CLK;
       7 of 7892 pins over

The copy ``u_slot_table.g_field[19].u_entry_gate.u_icg_split1`` was an
ICGx2 driving seven registers spread over 20 by 14 um. The gate split gives
ICGx2 to copies of up to eight sinks. The slice's tree stage now gives
ICGx3 to every copy of five to eight sinks (commit ``bf8cce3``); in
slice-E9 that was 93 of 594 copies.


5. Setup in the slice's ECO
===========================

With the grants at their new share, the routed slice of slice-E9 read
-11.6 ps at SS on 17 endpoints, on a path that no earlier round had shown
at this depth::

  Startpoint: u_page_loop.freed[4]$_DFF_P_
  Endpoint:   u_page_loop.g_buffer[0].upper[184]$_DFF_P_
  QN -> NOR2 -> AND3 -> AND2 -> AO221 -> OA211 -> OR5 -> OR3 -> BUF -> OA211
     -> OR4 -> AO32 -> BUF -> AND2 -> AO32 -> D
  slack -11.6 ps (routed, extracted, slow corner)

Sixteen cells of logic from the freed mask through the buddy merge into the
page loop's row buffer, several of them RVT. The ECO repaired only hold and
slew, and its new route had cost 3.5 ps of setup in slice-E8. The first ECO
of slice-E9 was stopped, and the ECO now repairs setup first, by sizing and
threshold swaps alone with a margin of 20 ps, and hold last (commit
``485bfd8``). On the routed database it resized 30 cells and read
+20.9 ps; hold repair then inserted 4,595 buffers. After its new route the
ECO read +13.4 ps of setup and -4.9 ps of hold at the fast corner, on
``ret_data`` into the return buffer: the route took 25 ps of the 20 ps hold
margin, against 13 ps in slice-E8.

Sign-off run slice-S13 judged that database (slice-E9 with the final stage
of ``485bfd8``). Setup passed at every corner (+7.6 ps at SS) and hold
missed on one endpoint::

  fail hold/func/FF: -0.000642 ns (at least 0),
       u_return_buffer.g_entry[1].data[164]$_DFF_P_/QN to u_return_buffer.g_entry[0].data[25]$_DFF_P_/SI;
       1 of 17702 endpoints miss

The capturing register's clock ran through ``clkbuf_leaf_133_clk``, whose
net took 64.4 ps at the fast corner against 23.8 ps for the launching
register's leaf. Two repairs were tried:

- An ECO with 15 ps more hold margin on the input ports, held in the ECO's
  session as a minimum input delay of -15 ps (commit ``62f5661``, branch
  ``slice-closure``, not on main). Its hold repair inserted only 322
  buffers, against 4,595 without the change, and its global route ended
  with 962 overflows (GRT-0116), so it stopped. The cause of both was not
  traced.
- In the final stage, an RVT clock leaf buffer ahead of a register that
  misses hold takes the LVT flavor of the same cell, which has the same
  layout, so no wire moves; a swap stays only if the worst hold improves and
  setup stays positive (commit ``4aa410a``). On slice-E9's ECO database it
  swapped ``clkbuf_leaf_133_clk`` alone: hold at the fast corner from
  -1.07 to +1.77 ps in the flow's own timing, setup +13.38 ps unchanged.

Slice-E9 is the database from that final stage. The flow's final report
reads setup +13.4 ps, hold +1.8 ps, 0 routing violations, and a design
area of 16,449 um2 (cells and macros), 57% of the core.


6. Top trial: grant copies beside the pins, scan ports in the flow
==================================================================

Two changes to the top's flow were tried on the views of slice-E8, from
placement to the global route (run top-G1, commit ``e27195b``, 4 threads,
in a folder of its own):

- Each slice's two grant copies and their inverters are placed in the
  first rows under the slice pin and held there through global placement
  (``flow/spurge_cls/place.tcl``).
- In the flow, which times ``clk`` at the functional period only, the
  core chains' ``scan_in`` and ``scan_out`` get 0.6 of the shift period by
  ``set_max_delay``, in place of 470 ps. They carry data only in shift.
  Sign-off's ``func`` (false paths) and ``shift`` (0.4 of the shift period
  outside) are unchanged. In top-X these ports had made the worst paths of
  the global route (-659.6 ps, ``scan_in[14]`` into slice 3 through seven
  repeaters).

Both changes applied from placement on. The figures are in the table
below.

====================================  ====================  ====================
Figure                                top-X                 top-G1
====================================  ====================  ====================
Setup after the tree's repair         -344.0 ps             -124.5 ps
Setup TNS after the tree's repair     -68,331 ps            -75,857 ps
Hold after the tree's repair          +7.1 ps               -3.3 ps
Grant paths through the slice view    +6.7 to +237.3 ps     +124.4 to +133.3 ps
Global route, before its repair       -659.6 ps             -335.0 ps
Global route, after its repair        (stopped)             -370.7 ps, hold -6.2 ps
Global route stage, wall time         (stopped after 107    74 min (33 of them in
                                      min of repair)        the router's overflow
                                                            iterations)
====================================  ====================  ====================

The grant paths were read from the tree stage's database with estimated
wires, through the slices' views of slice-E8. After the tree's repair, the
worst paths end at the response port's data registers, from ``rsp_ready``
(an input with 530 ps of budget) through the port's load multiplexer; the
port registers are clocked about 220 ps before the strip's mean arrival.
At the global route the worst path ends at a slice's clock gate
(``g_slice_clock[2].u_slice_gate``), whose enable comes from
``u_router.issue_slice`` through an inverter, an AND3, two repeaters and an
OR4. Both are the top's clock-gate enables and port-register clocks, items
of the top's clock and enable work that is still open.


7. Slice sign-off
=================

Sign-off run slice-S14 judged slice-E9 with the slice's pending rows
removed and the configuration's port budgets for the grants brought in line
with the constraints (commit ``ba66b9f``; slice-S13 had failed ``sdc`` on
the old budget of 0.47 ns for the grants)::

  SIGNOFF PASS cls_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run was made with ``--record``, which wrote its figures to
``runs/signoff.csv``; the record check is therefore not applicable in it.
The release run slice-S15 on the same database, with those figures
committed, passed the record check too::

  SIGNOFF PASS cls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The check lines are in ``runs/cls_slice/signoff_slice-S14.txt`` and
``runs/cls_slice/release_slice-S15.txt``. The main
figures are given in the table below.

=======================  =======================  =======================
Figure                   slice-S12                slice-S14
=======================  =======================  =======================
Setup, SS, TT, FF        -114.3, +119.2, +235.1   +7.9, +184.7, +275.0
Hold, SS, TT, FF         +7.3, +11.0, +10.1       +32.8, +20.4, +4.2
Clock slew, TT           62.96 ps (7 pins over)   39.5 ps
Port-register skew, SS   28.6 ps                  41.8 ps
IR drop, VDD and VSS     0.377%, 0.328%           0.297%, 0.302%
DRC markers              0                        0
Mutants caught           26 of 30                 26 of 30 (control 17 of 20)
Gate-level runs          24 of 24                 24 of 24
Cell area                7,247 um2                7,323 um2
Utilization              56.3%                    56.5%
Power, TT                34.36 mW                 34.34 mW
Cells from synthesis     42,837                   42,722
=======================  =======================  =======================

Hold at FF passes by 4.2 ps in sign-off, against +1.8 ps in the flow's own
report. The utilization of 56.5% stands above the 52% that the floorplan
was sized for, as in every slice since round 4.


8. The top on slice-E9
======================

Run top-Y builds the top from synthesis on slice-E9's views with the two
changes of section 6 (commit ``ba66b9f``). Its tree stage read setup
-112.6 ps (TNS -99,988 ps) and hold +1.3 ps, with the top's registers
clocked from 838.4 to 1,080.5 ps and the slices' flops at about 900 ps
from the pin (insertion over both levels 1,080.5 ps, skew 242.1 ps, by the
stage's own estimate). Its global route read -418.9 ps of setup and
-125.5 ps of hold before its repair, and -407.5 ps (TNS -467,948 ps) and
-41.7 ps of hold after it, against -6.2 ps of hold in top-G1; the cause of
the larger hold miss was not traced. The stage took 106 minutes, 17 of them
held stopped while CI ran. The detailed route was started and stopped with
the session's runs, so the top has no routed database or sign-off run on
slice-E9; its stages through the global route stay in the build folder.


9. Continuous integration
=========================

The RTL checks and the coverage of the two levels ran one after the other
in CI, and the slice's early run waited for the top's synthesis. Each is now
a target of its own, and ``.ci/run`` calls ``make -j4 ci`` (commit
``a1f8145``). With the change, ``.ci/run`` on a clean clone
of commit ``00f780f`` with an empty HOME passed in 15 min 55 s, against
23 min 20 s at ``b4cbdb0``. The top's flow (run top-Y) was held stopped
(SIGSTOP) during that run, so the machine's cores were free; its memory
stayed allocated. The slice's placement took 613 s of it.


10. Not done
============

- The top was not routed or signed off on slice-E9 (run top-Y stopped in
  its detailed route when the session's runs ended), so the design is not
  signed off as a whole, and the levels check of the top cannot pass yet.
- Flat timing, the clock and IR over both levels, power by load, the own
  checks and the hand-off views were not run on slice-E9. The grants'
  budget of 294 ps rests on the top-X and top-G1 measurements of section 3
  and 6 until flat timing over both levels is run.
- The top's worst paths after the tree (the response port's data registers
  from ``rsp_ready``, the slices' clock gate enables from the router) and
  its clock distribution are unchanged.
- The ECO with extra input hold margin (``62f5661``) failed in its global
  route, and the cause of its small hold repair was not traced.
- The slice stands at 56.5% utilization against the 52% its floorplan was
  sized for.
