===================================
Closure by violation class, round 6
===================================

1. Runs
=======

This round put the registered grant and the exact count of seven write
commands on the main line (``runs/registered_grant.rst``), built the slice
again from synthesis on that RTL and judged it with the sign-off command.
The top was started on the new slice views and stopped in the repair of its
global route. The runs are listed in the table below. Flow stages ran on 8
threads and the slice's sign-off run on 8 jobs.

=========  ==========  ============================================================  ==========
Run        Level       What ran                                                      Commit
=========  ==========  ============================================================  ==========
slice-E8   cls_slice   flow from synthesis with the registered grant                 ``9fe16ec``
slice-S12  cls_slice   sign-off of slice-E8                                          ``9fe16ec``
top-X      spurge_cls  flow from synthesis on slice-E8, stopped in global route      ``9fe16ec``
=========  ==========  ============================================================  ==========

The RTL checks on the merged RTL gave the figures in the table below, from
``make check-rtl``, ``make seeds FIRST=1 LAST=24`` and ``make coverage`` at
commit ``fd04ccd``.

===============================  ==========================================
Check                            Result
===============================  ==========================================
Bench at both levels             passes (sustained 99.87%, read 10 cycles)
Mutants, slice                   26 of 30, control 17 of 20
Mutants, top                     26 of 30, control 17 of 20
Seeds 1 to 24, twelve tests      288 of 288 runs pass
Coverage at both levels          passes
===============================  ==========================================


2. A clock pin left bare by the tree builder
============================================

The first tree stage of slice-E8 stopped on two unclocked registers::

  [WARNING CTS-0179] No paths found for pin u_return_buffer.g_entry\[1\].data\[472\]$_DFF_P_/CLK.
  Error: cts.tcl, 159 check_constrained: timing checks above failed

Both registers hang on the gate copy
``u_return_buffer.g_entry[1].u_data_gate.u_icg_split30``, whose CLK pin
was connected to the clock before ``clock_tree_synthesis`` and to nothing
after it. The copy was one of 610 sinks of the builder's macro tree, and
the builder dropped it without an error. After the tree, every standard
cell whose CLK pin is left bare is now connected to the nearest leaf buffer
and counted (commit ``9fe16ec``). In slice-E8 one pin was reconnected, to a
leaf buffer 2.8 um away, and the top's tree stage of top-X reconnected
none.


3. Slice setup on the grant
===========================

With the grant registered at the top, the slice's grant inputs take the
ordinary input budget of 470 ps. Inside the slice, each grant still picks
which of the two queued words is offered, and that choice goes through the
source multiplexer and the aligner to all 512 drive registers::

  Startpoint: cmd_grant (input port, input delay 470.4 ps)
  Endpoint:   u_output_stage.dout[495]$_DFF_P_
  cmd_grant -> XNOR2 -> AND2 -> OA21 -> AO21 -> OR4 -> 4 buffers -> OAI22 -> AO221
            -> BUF -> OA21 -> AND2 -> AOI21 -> BUF -> NAND2 -> OA211 -> D
  slack -93.1 ps (tree stage of slice-E8, estimated wires)

Sign-off of slice-E8 (slice-S12) reads the same class of path::

  fail setup/func/SS: -0.11425 ns (at least 0), rsp_grant to u_output_stage.dout[400]$_DFF_P_/D;
       1252 of 17726 endpoints miss, by 50.89 ns in all

The path was shorter before the change, when the grant came straight from
the arbiter with 706 ps of budget and reached the drive gates instead of
the datapath. The fix that was prepared aligns the two queued words in
parallel from registers and lets the grant choose only at the last
multiplexer in front of the drive registers (branch ``dout-precompute``,
``runs/dout_select.rst`` there). On the placed slice it removed every
failing endpoint (worst slack -90.6 ps before, +52.7 ps after), but it adds
8,013 cells (18.7%), and the floorplan's outline then grows to 31,187 um2,
over the limit of 30,000 um2. It also lets one more control mutant survive
(slice control 16 of 20). It was not merged. Two other ways remain: a single
aligner with the select moved into its last stage, or a budget split between
the top's grant register, which stands beside the slice's pin, and the
slice, judged by flat timing over both levels. Neither was tried.


4. Slice hold after the ECO
===========================

The ECO of slice-E7 repaired hold with a margin of 8 ps before routing the
slice again, and sign-off then read -9.0 ps at FF on ``ret_data`` (run
slice-S10). The margin is now 20 ps (commit ``5b21502``). The ECO of
slice-E8 inserted 4,134 hold buffers, read +7.2 ps of hold after its new
route, and slice-S12 passes hold at every corner. Setup in the ECO's own
report was -113.4 ps, against -109.9 ps before it.


5. Other results of slice-S12
=============================

Two checks fail that passed on slice-E7.

- ``clocks``: clock slew of 62.96 ps at TT on 7 of 7,892 pins (limit
  60 ps), at ``u_slot_table.g_field[19].status[0]``. Not traced.
- ``rtl``: the next state of four registers differs from the RTL, bit 0
  of ``keep`` in both entries of the command queue and of the response
  queue of the output stage (``command_queue[11]``, ``[74]``,
  ``response_queue[3]``, ``[35]``). In the final netlist the staging
  words' register of that bit is gone (``g_stage[0].word[11]`` and four
  other ``keep`` bits are not in ``final.v``), so synthesis replaced or
  merged registers that have no reset. The gate-level runs of the same
  sign-off pass from all ones and three seeds (24 of 24). The proof of the
  cause was not carried further.

Slice-S12 ended as follows, before its pending rows were brought up to
date::

  SIGNOFF FAIL cls_slice (not signed off): 23 passed; failed: rtl, ir, drc, clocks, record;
  open: slack

The ``ir`` and ``drc`` items themselves pass. Each failed only through its
stale pending row, and the rows were removed. The record check failed on
the figures of slice-S10 in ``runs/signoff.csv``, which now hold those of
slice-S12. The main figures are given in the table below.

=======================  ===================  ===================
Figure                   slice-S10            slice-S12
=======================  ===================  ===================
Setup, SS                -6.7 ps              -114.3 ps
Hold, SS, TT, FF         +22.1, +4.7, -9.0    +7.3, +11.0, +10.1
Clock slew, TT           57.3 ps              62.96 ps
Port-register skew, SS   31.4 ps              28.6 ps
IR drop, VDD and VSS     0.529%, 0.509%       0.377%, 0.328%
DRC markers              2 (V1.S.2)           0
Mutants caught           27 of 30             26 of 30
Cell area                6,851 um2            7,247 um2
Utilization              55.1%                56.3%
Power, TT                32.32 mW             34.36 mW
=======================  ===================  ===================

The drop now lies at ``sram_clock_buffer3`` (106.5, 148.8), 2.64 mV. The
DRC deck ran on 65 of the die's 324 windows, as in every slice run.


6. Top-X
========

The top was built from synthesis on the views of slice-E8 with two further
changes: the tree builder's clusters were held to 40 um, and repair_design
placed a repeater at least every 100 um, at placement and at the global
route (commit ``5ab99a1``). Its tree stage gave the figures in the table
below.

====================================  ====================  ====================
Figure at the tree's stage            top-W                 top-X
====================================  ====================  ====================
Setup                                 -317.4 ps             -344.0 ps
Setup TNS                             -114,624 ps           -68,331 ps
Hold after repair                     -34.8 ps              +7.1 ps
Hold buffers inserted                 7,556                 7,249
====================================  ====================  ====================

The worst path at the tree's stage ends at the router's skid gate copies,
whose enable runs from ``u_router.skid_live`` through a chain of eleven
buffers to an OAI21 that drives the copies' ENA pins (512.8 ps in that cell
before repair). At the global route, before repair, the worst endpoints
were ``scan_in`` and ``in_base`` pins of the slices and the bus stages' new
grant registers (``u_slice_copy`` and the ``g_select`` copies, about -338 ps
on estimated global-route wires).

Two of the changes did not do what they were for, and both were taken out
again:

- With the cluster limits of 40 um, leaf nets of the ungated registers'
  tree still spanned up to 221 um (``clknet_4_11__leaf_clk_strip_west_net_regs``,
  9 sinks), against 207 um without them (commit ``23668aa``).
- At the global route, repair_design with the limit of 100 um ran for 107
  minutes on one thread and had not printed its first result line when the
  run was stopped, against about an hour for the whole repair of top-W
  (commit ``f0be85c``). Its report before repair read -659.6 ps, on
  ``scan_in`` ports into the slices, which the flow times in ``func`` with
  the ordinary input budget.

The limit of 100 um stays at placement and in the scan stage, where those
stages took 413 s and 87 s. Its effect on the routed slew was not seen.


7. Not done
===========

- The top was not routed on the new RTL, and neither level of release 1.1
  was replaced. The top has no sign-off run on the registered grant.
- Flat timing, the clock and IR over both levels, power by load and the
  hand-off views were not run on slice-E8.
- The slice's setup on the grant (section 3), clock slew and the ``rtl``
  check (section 5) are open.
