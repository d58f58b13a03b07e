========================
cls_slice clock tree
========================

1. Tree
=======

The slice's tree starts at ``clk`` in the middle of the south edge and is
built by ``make -C flow cts-slice`` from the placed database. Every tree
buffer is ``BUFx12f_ASAP7_75t_R``, and clock wires are estimated with the RC
of M5. The clock port feeds the 96 clock gates (``ICGx1_ASAP7_75t_R``) and five
ungated flops, and each gate feeds a tree of its own.

The six SRAM clock pins are taken off the clock net before the tree is built,
because the builder would otherwise clock them from a separate macro tree.
Afterwards each SRAM gets its own ``BUFx12f_ASAP7_75t_R``, placed beside the
nearest buffer of the ungated part of the tree and driven from its output.
The SRAMs may not hang on a gated net, since their enables are timed against
the free-running clock.

After the tree the SDC is read again with ``clock_tree_built`` set, so that
the port budgets count from the mean register arrival. Setup and then hold are
repaired with the slow and fast libraries both loaded, followed by detailed
placement.

2. Runs
=======

The first run stopped in the tree builder::

  [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx13_ASAP7_75t_L.

The builder takes its dummy loads from the last corner's library, whose cells
are not linked to the physical masters. ``-dont_use_dummy_load`` fixed it.

The runs that completed are compared in the table below. Timing is read with
placement parasitics after repair, hold buffers are those that the hold
repair inserted, and the latest clock arrival is the late one that
``report_clock_latency`` gives before repair. Runs A and B were built from earlier states of the RTL, so
their figures are only roughly comparable with the last column.

===============================  ============  ============  ============
Figure                           Run A         Run B         Final
===============================  ============  ============  ============
Leaf clusters (sinks, diameter)  default       30, 60 um     30, 60 um
SRAM clock                       leaf net      own buffer    own buffer
Setup WNS                        +13.6 ps      -18.0 ps      -37.5 ps
Setup TNS                        0             -28.7 ps      -200.7 ps
Hold WNS (both corners)          +6.3 ps       +7.4 ps       +2.6 ps
Hold buffers inserted            8,155         6,138         7,150
Latest clock arrival, slow       452.0 ps      440.0 ps      473.7 ps
Design area                      15,963 um2    15,767 um2    15,852 um2
===============================  ============  ============  ============

In run A the SRAMs were joined straight to the nearest ungated leaf net, up to
128 um away. The extra wire slowed the gates on those nets (an ICG input at
58 ps slew, 119 ps through the gate), so run B gives each SRAM its own buffer.

3. Insertion delay
==================

The specification gives the slice 175 ps at the slow corner from its clock pin
to any flop. The final tree misses it by more than twice. The register clock
arrivals of the final run after repair, midway between early and late and
with the input driver of the SDC included, are given in the table below.

======  =========  ========  ========
Corner  Earliest   Latest    Mean
======  =========  ========  ========
slow    322.3 ps   435.0 ps  363.8 ps
fast    172.6 ps   232.7 ps  194.6 ps
======  =========  ========  ========

A typical path from run A shows where the time goes::

  ^ clk (in)                                        38.4   38.4
  ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_R)            41.8   80.3
  ^ clkbuf_1_1__f_clk/Y (BUFx12f_ASAP7_75t_R)       36.2  129.0
  ^ clkbuf_leaf_14_clk/Y (BUFx12f_ASAP7_75t_R)      46.0  175.0
  ^ delaybuf_3_clk/Y (BUFx12f_ASAP7_75t_R)          38.3  213.3
  ^ u_page_loop.u_search.u_search_gate.u_icg/GCLK  119.2  332.5
  ^ clkbuf_0_u_page_loop.u_search.search_clk/Y      57.9  390.4
  ^ clkbuf_4_11_0_u_page_loop.u_search.search_clk   56.5  446.9

The root tree takes three levels and a balancing delay buffer to reach the
gates (about 150 ps with the driver). Every gated net then gets an H-tree of
at least two levels, even where it holds only 14 or 15 flops (75 of the 96
gates). ``ICGx1`` drives the root buffer of that tree, which adds 60 to 120 ps.
Wider leaf clusters in runs B and final removed only about 10 ps.

The depth behind the gates also costs setup. Port budgets count from the mean
register arrival (about 400 ps), while the gates are clocked at about 160 ps.
A port that reaches a gate enable therefore loses the difference, and the
worst path after global routing is ``cmd_grant`` into the enable of
``u_output_stage.u_dout_gate`` at -30.3 ps.

4. Split gates
==============

Run D (commit ``6278cdd``) takes the next step. Before the tree is built,
``flow/common/clock_gates.tcl`` copies each of the 96 gates by location until
no copy drives more than 24 clock pins, which gives 470 copies of ``ICGx2``
to ``ICGx4``. Each copy stands at the centre of its flops and drives them
without a tree. The tree is then built on ``clk`` alone, with the copies as
its sinks. The builder counts them as macro sinks, which it clusters four at
a time. Clusters of 24 (``-macro_clustering_size``) were tried and dropped,
because their leaf nets of 60 fF and more made the tree slower (registers at
242 to 371 ps).

The figures of the last run before the split and of run D are given in the
table below (slow corner after repair, placement parasitics).

===============================  ============  ============
Figure                           Before        Run D
===============================  ============  ============
Setup WNS                        -37.5 ps      +2.3 ps
Hold WNS                         +2.6 ps       +5.1 ps
Register clock arrival           322 to 435    283 to 343
Register skew                    113 ps        60 ps
Gates                            96            470
===============================  ============  ============

A path to the latest register of run D shows five buffer levels and the gate::

  ^ clk (in)                                        44.8   44.8
  ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_R)            49.8   94.6
  ^ clkbuf_1_0_0_clk/Y (BUFx12f_ASAP7_75t_R)        43.3  137.9
  ^ clkbuf_2_1_0_clk/Y (BUFx12f_ASAP7_75t_R)        43.7  181.6
  ^ clkbuf_4_5_0_clk/Y (BUFx12f_ASAP7_75t_R)        44.2  225.8
  ^ clkbuf_leaf_18_clk/Y (BUFx12f_ASAP7_75t_R)      38.3  264.1
  ^ u_pointer_lookup.u_stage_gate.u_icg_split3/GCLK 54.3  318.4

The arrival still misses the 175 ps share by more than 100 ps. The port's
own input driver takes 45 ps, and an H-tree over 470 sinks takes five levels
at about 44 ps each. The share stays open.

The routed and extracted slice (run slice-R2) gives 254.3 to 331.7 ps at the
slow corner (mean 285.1 ps) and 135.8 to 186.2 ps at the fast corner. Its
sign-off run found clock slews of up to 90.0 ps at the typical corner against
a limit of 60 ps on 599 register pins, all behind ``ICGx4`` copies with 17 to
24 sinks. The ECO stage (``flow/cls_slice/eco.tcl``) makes those copies
``ICGx8DC``, whose output slew at 46 fF is half that of ``ICGx4``.

5. Not checked
==============

- Skew inside the slice is 77 ps between registers at the slow corner after
  routing (sign-off's clock_skew_ns), which leaves 23 ps of the 100 ps limit
  across both levels.
- Macro clustering between 4 and 24 gates was not tried.
