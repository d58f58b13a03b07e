==============================
Spurge-CLS Integration Notes
==============================

Spurge-CLS is handed over as one hardened block, ``spurge_cls``, of 749.952 x
299.970 um with the four ``cls_slice`` partitions inside it. The chip places
six of them, one for each memory-controller pair. The compressor side connects
on the west half of the south edge, the memory controller on the east half, the
control port, resets and scan on the west edge, and the clock at the north-west
corner. Ports, registers and their behaviour are defined in Spurge-CLS
Interface, and sizes and budgets in Spurge-CLS Specification.

The block is not signed off. Every item still open at the time of hand-off is
listed in section 11, and figures in these notes come from the runs named with
them. The SRAM macros have a typical timing view only, so every timing figure
through them is an estimate.


1. Views
========

``make handoff`` runs ``make signoff`` and then writes the views into
``build/handoff``. ``make handoff-views`` writes them from the present
databases without a new sign-off. Every view comes from the signed-off
database of its level, and the rule stops when the flow's database is not the
one that the sign-off command judged. The views are listed in the table below,
where LEVEL is ``spurge_cls`` or ``cls_slice``, CORNER is ``slow``,
``typical`` or ``fast``, and MODE is ``func`` or ``shift``.

+-----------+------------------------------+------------------------------------------------------+
| View      | Files                        | Written from                                         |
+===========+==============================+======================================================+
| GDS       | ``spurge_cls.gds``,          | The streamed layout of each level. The top's GDS     |
|           | ``cls_slice.gds``            | contains the four slices, and the SRAM macros stay   |
|           |                              | empty cells                                          |
+-----------+------------------------------+------------------------------------------------------+
| LEF       | ``spurge_cls.lef``,          | ``write_abstract_lef`` on the signed-off database,   |
|           | ``cls_slice.lef``            | with every occupied layer blocked over the outline   |
+-----------+------------------------------+------------------------------------------------------+
| Liberty   | ``LEVEL_slow.lib``,          | ``write_timing_model``, one session a corner, with   |
|           | ``LEVEL_typical.lib``,       | that corner's SPEF                                   |
|           | ``LEVEL_fast.lib``           |                                                      |
+-----------+------------------------------+------------------------------------------------------+
| Netlist   | ``spurge_cls.v``,            | The signed-off netlist, with scan flops, clock gates |
|           | ``cls_slice.v``              | and stitched chains                                  |
+-----------+------------------------------+------------------------------------------------------+
| SPEF      | ``LEVEL_slow.spef``,         | The sign-off command's extraction of that corner     |
|           | ``LEVEL_typical.spef``,      |                                                      |
|           | ``LEVEL_fast.spef``          |                                                      |
+-----------+------------------------------+------------------------------------------------------+
| SDC       | ``LEVEL_func_CORNER.sdc``,   | ``write_sdc`` from a session of one mode and corner  |
|           | ``LEVEL_shift_CORNER.sdc``   |                                                      |
+-----------+------------------------------+------------------------------------------------------+

The chip uses the ``spurge_cls`` views. Those of ``cls_slice`` describe the
partition inside it and are needed only to re-time the block flat.

Each Liberty view is written in its own session, because with several corners
loaded the fast view gets the slow clock-to-output. The SDC is read without its
driving cells for this, because ``write_timing_model`` would count the clock
port's driver into every arc. The views are taken in the flow's timing mode:
the functional clock periods, ``scan_en`` free and ``scan_mode`` low. They
therefore carry the arcs of ``scan_en`` and the scan data ports but none of
``scan_mode``, which the tester holds still.

The kit has one RC model, so the sign-off command extracts each level once and
keeps the result under each corner's name (SS, TT and FF). Each corner's SPEF
is the sign-off command's file of that corner. Its body equals the flow's own
extraction (``final.spef``), from which the Liberty views and SDC are computed,
and the rule checks this before copying. Only the header differs. At the top
the sign-off file uses ``|`` as its hierarchy divider, because some names of
the flat netlist contain a slash (``u_copy/_0_``, for example), and a reader
must take the divider from the header.

The port budgets count from the clock pin of the top-level register whose
arrival lies nearest the mean arrival of all the top's registers on that clock,
which differs between corners. Each SDC is therefore written for one
mode and one corner, names that register's clock pin as the reference pin of
its port delays, and needs nothing but the netlist and the Liberty views. Times
are in ps and capacitances in fF, as in the ASAP7 libraries. The SDC files are
written from the constraints of the repository on the database of run top-Y,
which run top-S6 judged. ``scan_in[91]`` and ``scan_out[91]`` count from
``ctl_clk``, and the scan data ports carry no path in ``func``. At both
levels the registers named in ``func`` are those of the sign-off runs at
every corner (slice-S15 and top-S6). In ``shift`` they differ. With the
kit's Liberty, OpenSTA passes no clock edge through an ICG whose SE pin is
held at 1, so in a ``shift`` session only the ungated registers have an
arrival, and the one nearest their mean is named. The sign-off command
times the gated registers too and names its ``func`` registers in both
modes. At the top the ``shift`` registers of the hand-off are clocked
56.1 ps (slow), 60.7 ps (typical) and 59.0 ps (fast) after those of top-S6,
read in ``func`` sessions on the top-Y database, so the hand-off's
``shift`` budgets count from a clock about 60 ps later. A chip flow on the
kit's Liberty sees no clock at the gated registers in ``shift`` either.


2. Pins
=======

All 2,505 signal pins are on the die boundary, 0.024 um wide on M4 (west
edge) and M5 (south edge). The pin groups by edge are listed in the table
below, generated from ``spurge_cls.lef`` by ``scripts/pin_table.py``.
Positions are those of the pin centres along the edge, from the south-west
corner, eastward on the south edge and northward on the west edge. The north
and east edges have no pins.

+----------------+--------+------+-------+--------+----------------+
| Port           | Dir    | Bits | Edge  | Layers | Position (um)  |
+================+========+======+=======+========+================+
| ``ctl_clk``    | input  | 1    | west  | M4     | 6.0            |
+----------------+--------+------+-------+--------+----------------+
| ``ctl_rst_n``  | input  | 1    | west  | M4     | 6.4            |
+----------------+--------+------+-------+--------+----------------+
| ``ctl_req``    | input  | 1    | west  | M4     | 6.8            |
+----------------+--------+------+-------+--------+----------------+
| ``ctl_ack``    | output | 1    | west  | M4     | 7.3            |
+----------------+--------+------+-------+--------+----------------+
| ``ctl_write``  | input  | 1    | west  | M4     | 7.7            |
+----------------+--------+------+-------+--------+----------------+
| ``ctl_addr``   | input  | 12   | west  | M4     | 8.1 to 12.8    |
+----------------+--------+------+-------+--------+----------------+
| ``ctl_wdata``  | input  | 32   | west  | M4     | 13.2 to 26.4   |
+----------------+--------+------+-------+--------+----------------+
| ``ctl_rdata``  | output | 32   | west  | M4     | 26.8 to 40.0   |
+----------------+--------+------+-------+--------+----------------+
| ``rst_n``      | input  | 1    | west  | M4     | 44.0           |
+----------------+--------+------+-------+--------+----------------+
| ``scan_en``    | input  | 1    | west  | M4     | 44.4           |
+----------------+--------+------+-------+--------+----------------+
| ``scan_mode``  | input  | 1    | west  | M4     | 44.7           |
+----------------+--------+------+-------+--------+----------------+
| ``scan_in``    | input  | 92   | west  | M4     | 45.1 to 78.3   |
+----------------+--------+------+-------+--------+----------------+
| ``scan_out``   | output | 92   | west  | M4     | 78.7 to 112.0  |
+----------------+--------+------+-------+--------+----------------+
| ``clk``        | input  | 1    | west  | M4     | 297.0          |
+----------------+--------+------+-------+--------+----------------+
| ``rsp_valid``  | output | 1    | south | M5     | 4.0            |
+----------------+--------+------+-------+--------+----------------+
| ``rsp_ready``  | input  | 1    | south | M5     | 4.3            |
+----------------+--------+------+-------+--------+----------------+
| ``rsp_status`` | output | 2    | south | M5     | 4.7 to 5.0     |
+----------------+--------+------+-------+--------+----------------+
| ``rsp_class``  | output | 2    | south | M5     | 5.3 to 5.7     |
+----------------+--------+------+-------+--------+----------------+
| ``rsp_tag``    | output | 8    | south | M5     | 6.0 to 8.4     |
+----------------+--------+------+-------+--------+----------------+
| ``rsp_data``   | output | 512  | south | M5     | 8.7 to 179.4   |
+----------------+--------+------+-------+--------+----------------+
| ``req_valid``  | input  | 1    | south | M5     | 181.5          |
+----------------+--------+------+-------+--------+----------------+
| ``req_ready``  | output | 1    | south | M5     | 181.8          |
+----------------+--------+------+-------+--------+----------------+
| ``req_opcode`` | input  | 2    | south | M5     | 182.1 to 182.5 |
+----------------+--------+------+-------+--------+----------------+
| ``req_class``  | input  | 2    | south | M5     | 182.8 to 183.1 |
+----------------+--------+------+-------+--------+----------------+
| ``req_tag``    | input  | 8    | south | M5     | 183.5 to 185.8 |
+----------------+--------+------+-------+--------+----------------+
| ``req_addr``   | input  | 36   | south | M5     | 186.1 to 197.8 |
+----------------+--------+------+-------+--------+----------------+
| ``req_data``   | input  | 512  | south | M5     | 198.2 to 369.0 |
+----------------+--------+------+-------+--------+----------------+
| ``mret_valid`` | input  | 1    | south | M5     | 381.0          |
+----------------+--------+------+-------+--------+----------------+
| ``mret_tag``   | input  | 8    | south | M5     | 381.3 to 383.5 |
+----------------+--------+------+-------+--------+----------------+
| ``mret_data``  | input  | 512  | south | M5     | 383.8 to 545.6 |
+----------------+--------+------+-------+--------+----------------+
| ``mcmd_valid`` | output | 1    | south | M5     | 547.6          |
+----------------+--------+------+-------+--------+----------------+
| ``mcmd_ready`` | input  | 1    | south | M5     | 547.9          |
+----------------+--------+------+-------+--------+----------------+
| ``mcmd_write`` | output | 1    | south | M5     | 548.3          |
+----------------+--------+------+-------+--------+----------------+
| ``mcmd_tag``   | output | 8    | south | M5     | 548.6 to 550.8 |
+----------------+--------+------+-------+--------+----------------+
| ``mcmd_addr``  | output | 40   | south | M5     | 551.1 to 563.4 |
+----------------+--------+------+-------+--------+----------------+
| ``mcmd_mask``  | output | 64   | south | M5     | 563.8 to 583.7 |
+----------------+--------+------+-------+--------+----------------+
| ``mcmd_data``  | output | 512  | south | M5     | 584.0 to 745.9 |
+----------------+--------+------+-------+--------+----------------+

The supply pins are the M9 straps of the grid, 1.6 um wide on a 10.8 um pitch
and running the full height of the block: 69 for VDD and 70 for VSS.


3. Clocks
=========

``clk`` enters on M4 at the north-west corner, 3 um below the north edge,
where the chip's spine taps it. It runs at 850 MHz (1,176 ps) in ``func`` and
100 MHz in ``shift``. ``ctl_clk`` enters on the west edge, runs at 100 MHz in
both modes and is asynchronous to ``clk``. The two crossings between them are
bounded to one ``clk`` period in the SDC, with no hold check.

The clock-tree arcs of the Liberty views are given in the table below, in ps
for the rising and the falling edge. They were written from the database of
run top-Y with the slice views of slice-E9. The ``clk`` arcs span the top's own
registers and the slices' pins, and the slices' flops add their own latency
inside.

+-------------+--------------------------+------------------+------------------+----------------+
| Clock       | Arc                      | slow             | typical          | fast           |
+=============+==========================+==================+==================+================+
| ``clk``     | ``min_clock_tree_path``  | 749.5 / 769.8    | 583.8 / 613.5    | 482.7 / 512.7  |
+-------------+--------------------------+------------------+------------------+----------------+
| ``clk``     | ``max_clock_tree_path``  | 1322.0 / 1348.4  | 1034.6 / 1088.1  | 862.3 / 920.1  |
+-------------+--------------------------+------------------+------------------+----------------+
| ``ctl_clk`` | ``min_clock_tree_path``  | 94.6 / 101.6     | 68.2 / 70.5      | 53.4 / 54.0    |
+-------------+--------------------------+------------------+------------------+----------------+
| ``ctl_clk`` | ``max_clock_tree_path``  | 111.1 / 117.2    | 88.0 / 91.2      | 74.4 / 76.6    |
+-------------+--------------------------+------------------+------------------+----------------+

The insertion delay and skew that the chip sees over both levels come from the
project's flat clock check (``make check-clock``) on the netlists and
parasitics of release 1.2 (slice-E9 and top-Y), which counts every flop of the
slices at its own clock pin. They and the figures of each level's own sign-off
run are given in the table below. The clock distribution misses its limits at
both levels and has not been redesigned.

+--------------------------------+------------------------------+----------+------------------------------+
| Figure                         | Value                        | Limit    | Source                       |
+================================+==============================+==========+==============================+
| Insertion delay over both      | 1,427.9 ps at SS             | 595 ps   | ``make check-clock`` on      |
| levels                         |                              |          | slice-E9 and top-Y           |
+--------------------------------+------------------------------+----------+------------------------------+
| Skew over both levels          | 478.1 ps at SS               | 100 ps   | ``make check-clock`` on      |
|                                |                              |          | slice-E9 and top-Y           |
+--------------------------------+------------------------------+----------+------------------------------+
| Port-register skew of the top, | 121.0 ps on 8 of 2,243 port  | 58.8 ps  | run top-S6                   |
| SS                             | registers                    |          |                              |
+--------------------------------+------------------------------+----------+------------------------------+
| Clock slew of the top, TT      | 327.6 ps on 150 of 12,214    | 60 ps    | run top-S6                   |
|                                | register pins                |          |                              |
+--------------------------------+------------------------------+----------+------------------------------+
| Clock slew and port-register   | 39.5 ps at TT and 41.8 ps at | 60 ps,   | run slice-S14                |
| skew of a slice                | SS, both pass                | 58.8 ps  |                              |
+--------------------------------+------------------------------+----------+------------------------------+


4. Port budgets
===============

Every port of the four wide interfaces and of the control port has a register
next to its pin. The budgets of every ``clk`` port count from one reference pin,
the clock pin of the top-level register whose arrival lies nearest the mean
arrival of all the top's ``clk`` registers (section 1), and those of the control
port likewise from ``ctl_clk``. The input delay is the part of the cycle that the chip's logic may take to
deliver an input, and the output delay is the part that it keeps for an
output. Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF
load, and every minimum delay is 0. The budgets are given in the table below.

+----------------------------------------------+-------------+--------------------+--------------------+
| Ports                                        | Clock       | Input delay        | Output delay       |
+==============================================+=============+====================+====================+
| ``req_valid``, ``req_addr``, ``req_opcode``, | ``clk``     | 530 ps             |                    |
| ``req_class``, ``req_data``, ``req_tag``,    |             |                    |                    |
| ``rsp_ready``                                |             |                    |                    |
+----------------------------------------------+-------------+--------------------+--------------------+
| ``req_ready``, ``rsp_valid``,                | ``clk``     |                    | 470 ps             |
| ``rsp_status``, ``rsp_class``, ``rsp_data``, |             |                    |                    |
| ``rsp_tag``                                  |             |                    |                    |
+----------------------------------------------+-------------+--------------------+--------------------+
| ``mret_valid``, ``mret_data``, ``mret_tag``, | ``clk``     | 530 ps             |                    |
| ``mcmd_ready``                               |             |                    |                    |
+----------------------------------------------+-------------+--------------------+--------------------+
| ``mcmd_valid``, ``mcmd_write``,              | ``clk``     |                    | 590 ps             |
| ``mcmd_addr``, ``mcmd_mask``, ``mcmd_data``, |             |                    |                    |
| ``mcmd_tag``                                 |             |                    |                    |
+----------------------------------------------+-------------+--------------------+--------------------+
| ``ctl_req``, ``ctl_write``, ``ctl_addr``,    | ``ctl_clk`` | 4,000 ps           |                    |
| ``ctl_wdata``                                |             |                    |                    |
+----------------------------------------------+-------------+--------------------+--------------------+
| ``ctl_ack``, ``ctl_rdata``                   | ``ctl_clk`` |                    | 4,000 ps           |
+----------------------------------------------+-------------+--------------------+--------------------+
| ``scan_in[90:0]``, ``scan_out[90:0]``        | ``clk``     | 4,000 ps in        | 4,000 ps in        |
|                                              |             | ``shift``          | ``shift``          |
+----------------------------------------------+-------------+--------------------+--------------------+
| ``scan_in[91]``, ``scan_out[91]``            | ``ctl_clk`` | 4,000 ps           | 4,000 ps           |
+----------------------------------------------+-------------+--------------------+--------------------+
| ``rst_n``, ``ctl_rst_n``                     | none        | 1,176 ps maximum   |                    |
|                                              |             | delay, no hold     |                    |
|                                              |             | check              |                    |
+----------------------------------------------+-------------+--------------------+--------------------+

The functional ports keep their budgets in ``shift``, where ``clk`` runs at
100 MHz. The scan data ports get 40% of the shift period on each side and carry
no path in ``func``. ``scan_en`` and ``scan_mode`` are held by case analysis in
both modes (section 6). The sign-off configuration holds the same budgets, and
the scan ports to 470 ps each way in ``func``.

The slice's budgets are internal to the block: 470 ps on every input and
output in ``func`` but the grants, and 4 ns in ``shift``, from the slice's
mean register clock arrival. ``rsp_grant`` and ``cmd_grant`` take 294 ps
(a share of 0.25) in ``func``, because each comes from a copy register in
the slice's own bus stage, which the top places beside the slice pin; the
slice keeps the rest of the cycle for the grant's choice of the offered word.


5. Resets
=========

The two resets and their rules are given in the table below. Each is asserted
asynchronously and released inside the block, so the chip needs no release
timing, and each reset pin is bounded to 1,176 ps with no hold check.

+---------------+-------------+----------------+----------------------------------------------------------+
| Reset         | Domain      | Shortest       | Rules                                                    |
+===============+=============+================+==========================================================+
| ``rst_n``     | ``clk``     | 32 ``clk``     | Asserted asynchronously, released through the block's    |
|               |             | cycles         | own synchronizer. The memory controller must be reset    |
|               |             |                | with it. ``req_ready`` stays low during the reset and    |
|               |             |                | for up to 8 cycles after it                              |
+---------------+-------------+----------------+----------------------------------------------------------+
| ``ctl_rst_n`` | ``ctl_clk`` | 4 ``ctl_clk``  | Asserted asynchronously, released through the block's    |
|               |             | cycles         | own synchronizer. ``ctl_req`` is ignored during the      |
|               |             |                | reset, and an access may start in the first ``ctl_clk``  |
|               |             |                | cycle after release                                      |
+---------------+-------------+----------------+----------------------------------------------------------+

A core reset loses every request in flight without a response, so the
compressor side must treat its outstanding tags as lost. It also leaves the
directory, pointers and bitmaps undefined, so every page must be mapped again
(section 7). A control reset alone leaves traffic running. Both resets must be
held still while the chains shift, because ``scan_mode`` passes them around
their synchronizers.


6. Scan
=======

Scan is full, with 92 chains that shift at 100 MHz on both clocks. In
``shift``, ``scan_en`` and ``scan_mode`` are high. ``scan_en`` forces every
clock gate open and blocks SRAM access, and ``scan_mode`` bypasses the reset
synchronizers. The chains and their ports are given in the table below (k = 0
to 3). Bit n of ``scan_in`` and bit n of ``scan_out`` are the two ends of one
chain. A chain marked inverting returns the complement of the bits shifted in.

+--------------------+----------------------------+-------------+-----------+----------------------+
| Ports              | Level                      | Clock       | Chains    | Flops in each chain  |
+====================+============================+=============+===========+======================+
| ``[16k+14:16k]``   | ``u_slice0`` to            | ``clk``     | 15 each   | 494                  |
|                    | ``u_slice3`` (slice k)     |             |           |                      |
+--------------------+----------------------------+-------------+-----------+----------------------+
| ``[16k+15]``       | ``u_slice0`` to            | ``clk``     | 1 each    | 487, inverting       |
|                    | ``u_slice3`` (slice k)     |             |           |                      |
+--------------------+----------------------------+-------------+-----------+----------------------+
| ``[90:64]``        | top                        | ``clk``     | 27        | 448                  |
+--------------------+----------------------------+-------------+-----------+----------------------+
| ``[91]``           | top                        | ``ctl_clk`` | 1         | 82                   |
+--------------------+----------------------------+-------------+-----------+----------------------+

This table, the scan pins of section 2 and the scan budgets of section 4 are
those of the hand-off views of release 1.2. Main's RTL has 21 chains in each
slice and 112 in all, with bits ``[21k+20:21k]`` for slice k and ``[111:84]``
for the top's own chains, and its views have not been written yet.

The chip's test controller drives ``scan_en`` and ``scan_mode`` low in
functional operation and drives ``scan_in`` from a source that only the tester
uses. ``scan_out`` is observed only in test. The ``func`` SDC holds
``scan_en`` and ``scan_mode`` at 0 and has no timing path through the scan
data ports, so any other use is untimed.


7. Control port use
===================

The control registers are listed in the table below. Their fields and side
effects are defined in Spurge-CLS Interface, section 6.

+-----------------+------------------+---------+------------+----------------------------------------------+
| Address         | Name             | Access  | Reset      | Use                                          |
+=================+==================+=========+============+==============================================+
| 0x000           | ``ID``           | RO      |            | 0x5C150100                                   |
+-----------------+------------------+---------+------------+----------------------------------------------+
| 0x001           | ``STATUS``       | RW1C    | 0x1        | Bit 0 ``CORE_RESET_SEEN``                    |
+-----------------+------------------+---------+------------+----------------------------------------------+
| 0x002           | ``WINDOW_BASE``  | RW      | 0          | Window position, page bits ``[29:8]``        |
+-----------------+------------------+---------+------------+----------------------------------------------+
| 0x003           | ``PAGE_INIT``    | WO      |            | Initializes a page and sets its mapped bit   |
+-----------------+------------------+---------+------------+----------------------------------------------+
| 0x004           | ``DIR_INDEX``    | RW      | 0          | Directory entry for ``DIR_BASE``             |
+-----------------+------------------+---------+------------+----------------------------------------------+
| 0x005           | ``DIR_STATE``    | RW      | 0          | State bits of the directory entry            |
+-----------------+------------------+---------+------------+----------------------------------------------+
| 0x006           | ``DIR_BASE``     | RW      | undefined  | Region base of the directory entry           |
+-----------------+------------------+---------+------------+----------------------------------------------+
| 0x007           | ``DROPPED``      | RW      | 0          | Dropped-return counts of the four slices     |
+-----------------+------------------+---------+------------+----------------------------------------------+
| 0x010 to 0x017  | ``MAPPED``       | RO      | 0          | Mapped bits of the 256 pages                 |
+-----------------+------------------+---------+------------+----------------------------------------------+
| Others          |                  |         |            | Read 0, writes ignored                       |
+-----------------+------------------+---------+------------+----------------------------------------------+

After power-up, and after any reset, ``CORE_RESET_SEEN`` reads 1 and
``PAGE_INIT`` has no effect until it is cleared. Firmware maps the window in
this order, starting at least 8 ``clk`` cycles after ``rst_n`` rises.

1. Write 1 to ``STATUS`` to clear ``CORE_RESET_SEEN``.
2. Write ``WINDOW_BASE``. This clears every mapped bit, so it comes first.
3. For each page, write ``DIR_INDEX``, then ``DIR_STATE``, then ``DIR_BASE``
   with the region base, which is the region's DRAM address bits ``[39:11]``.
4. Write ``PAGE_INIT`` with the page's window index. Its acknowledge means
   that the page is mapped.

Each region must be 2 KiB aligned and must not overlap another page's region,
because the block does not check this. A page is remapped with steps 3 and 4
while traffic runs. Its requests get UNMAPPED from the ``DIR_BASE`` write until
the ``PAGE_INIT`` acknowledge, and the drain of the ``DIR_BASE`` write stops
request acceptance until the queued memory commands have been taken. The drain
can wait for ``rsp_ready`` as well as ``mcmd_ready`` (Spurge-CLS Interface,
section 8). ``MAPPED`` shows which pages are mapped, and ``DROPPED`` counts
returns that had no outstanding read, which point to a fault on the memory
side. Firmware can check ``CORE_RESET_SEEN`` to detect a core reset that it did
not request, and must then map the window again.


8. Memory controller
====================

The memory controller must meet these requirements.

- Complete the commands to one address in the order in which it took them.
- Return every read exactly once, with its frame in ``mret_data`` and its
  tag in ``mret_tag``. Reads may return in any order, and writes return
  nothing.
- Be reset by ``rst_n``, so that no return crosses a core reset.
- Apply ``mcmd_mask`` to writes. Bytes outside the mask are don't care.

``mret_*`` has no ready, and the block takes a return in every cycle. It never
has two outstanding reads with the same tag.


9. Compressor side
==================

The requester must keep the tags of its outstanding requests distinct and match
responses by tag, because responses leave in any order. It must hold
``req_valid`` and the request stable until the transfer. It may hold
``rsp_ready`` low for any time without losing a response, but a slice that
holds a response then stops its write commands after at most seven more, so a
long hold also delays memory writes and any drain.


10. Supply and bumps
====================

The block has one supply, VDD and VSS. Its grid is a mesh on M8 and M9 over
the whole outline, and M8 and M9 carry power only. The grid is fed directly by
bumps on a 50 um pitch with 16 um pads, VDD and VSS alternating in a
checkerboard, and each bump feeds the M9 straps of its net under its pad. On
the present outline the rule of Spurge-CLS Specification, section 9, gives 15
columns and 6 rows::

    columns    floor((749.952 - 16) / 50) + 1    = 15   at x = 24.976 + 50 i um
    rows       floor((299.970 - 16) / 50) + 1    =  6   at y = 24.985 + 50 j um
    bumps      15 x 6                            = 90   VDD where i + j is even, else VSS

Positions are relative to the block's lower-left corner. The feed points of the
sign-off IR analysis stand in ``flow/spurge_cls/bumps.toml``, written by
``flow/spurge_cls/bumps.tcl`` from the power grid, and ``make -f flow/Makefile
check-bumps`` checks them against the present grid before each sign-off run. A
different bump placement on the chip needs the analysis repeated.

The static IR drop is analysed with the static rail method of *Tutorial IR
Drops* (section 3, Static Rail Analysis), as Spurge-CLS Specification, section
9, describes: each rail is fed at its own bumps, currents come from the
full-load run's measured activity, and each rail is judged against its own
limit. The supply figures are given in the table below.

+------------------------------------+----------------------------------+--------------------------------+
| Figure                             | Value                            | Source                         |
+====================================+==================================+================================+
| Supply                             | VDD and VSS, 0.7 V               | ASAP7                          |
+------------------------------------+----------------------------------+--------------------------------+
| Full-load power, measured          | 122.36 mW, about 175 mA, of      | ``make power-reports`` on      |
|                                    | which 25.09 mW SRAM estimates    | slice-E9 and top-Y, TT         |
+------------------------------------+----------------------------------+--------------------------------+
| Power of the sign-off IR solution  | 197.00 mW, every SRAM at its     | run top-S6                     |
|                                    | busiest macro type's rate        |                                |
+------------------------------------+----------------------------------+--------------------------------+
| Static IR drop of the top's own    | VDD 2.25% (15.7 mV), VSS 1.86%   | run top-S6                     |
| grid, full load                    | (13.0 mV), limit 1.9%            |                                |
+------------------------------------+----------------------------------+--------------------------------+
| Static IR drop inside a slice,     | VDD 0.30% (2.08 mV), VSS 0.30%   | run slice-S15                  |
| full load                          | (2.11 mV), limit 0.5%            |                                |
+------------------------------------+----------------------------------+--------------------------------+
| Static IR drop over both levels,   | VDD 3.18% from the sign-off      | ``make check-ir`` and ``make   |
| 1.25 x full load                   | solutions; VDD 1.94%, VSS 1.65%  | power-reports`` on slice-E9    |
|                                    | scaled to the measured full      | and top-Y                      |
|                                    | load; limit 3%                   |                                |
+------------------------------------+----------------------------------+--------------------------------+


11. Open items
==============

The items that the sign-off runs and the project's own checks still list as
missed are given in the table below, with their figures. Each stands in
``signoff/pending``, but for the last, which no check judges. The slice of
release 1.2 (slice-E9) passes sign-off, so no slice item is open. Both
levels are built on main's RTL, with the registered grants (run record
Registered Grant).

+----------------------------------------+--------------------------------------------------------------------------+
| Item                                   | Figure and cause                                                         |
+========================================+==========================================================================+
| Top timing                             | Setup -457.7 ps at SS in ``func`` on 2,599 endpoints, worst from the     |
|                                        | directory macro's read data into ``u_slice3/in_base``; -161.0 ps at TT.  |
|                                        | Output setup -42.6 ps at ``mcmd_valid``. Hold -53.5 ps at SS, -72.6 ps   |
|                                        | at TT and -81.2 ps at FF on 520 endpoints, worst from ``mcmd_ready``     |
|                                        | into the command port's entry registers (run top-S6)                     |
+----------------------------------------+--------------------------------------------------------------------------+
| Top electrical                         | Slew up to 0.739 ns on 223 pins at SS (limit 0.32 ns) (run top-S6)       |
+----------------------------------------+--------------------------------------------------------------------------+
| Top clocks                             | Clock slew 327.6 ps at TT on 150 register pins. Port-register skew 121.0 |
|                                        | ps at SS on 8 of 2,243 port registers (run top-S6)                       |
+----------------------------------------+--------------------------------------------------------------------------+
| Top IR                                 | 2.25% on VDD at full load (limit 1.9%). VSS passes (run top-S6)          |
+----------------------------------------+--------------------------------------------------------------------------+
| Top DRC                                | 1 marker of V1.S.2 at (362.01, 89.00) in the top's own routing (run      |
|                                        | top-S6)                                                                  |
+----------------------------------------+--------------------------------------------------------------------------+
| Flat timing                            | Setup -511.1 ps and hold -53.5 ps at SS in ``func``, hold -82.2 ps at FF |
|                                        | in ``func``; ``shift`` passes (``make check-flat-timing`` on slice-E9    |
|                                        | and top-Y)                                                               |
+----------------------------------------+--------------------------------------------------------------------------+
| Clock over both levels                 | Insertion 1,427.9 ps and skew 478.1 ps at SS (section 3)                 |
+----------------------------------------+--------------------------------------------------------------------------+
| IR over both levels                    | VDD 3.18% at 1.25 times the sign-off solutions (limit 3%) (section 10)   |
+----------------------------------------+--------------------------------------------------------------------------+
| Hand-off SDC in ``shift``              | The reference registers of the port budgets are ungated registers, about |
|                                        | 60 ps later than those of run top-S6, because no clock edge passes an    |
|                                        | ICG held open by SE in OpenSTA on the kit's Liberty (section 1)          |
+----------------------------------------+--------------------------------------------------------------------------+
