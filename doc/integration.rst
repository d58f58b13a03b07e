==============================
Spurge-CLS Integration Notes
==============================

Spurge-CLS is handed over as one hardened block, ``spurge_cls``, of 700 x 280
um with the four ``cls_slice`` partitions inside it. The chip places six of
them, one for each memory-controller pair. The compressor side connects on the
west half of the south edge, the memory controller on the east half, the
control port and scan on the west edge, and the clock at the north-west corner.
Ports, registers and their behaviour are defined in Spurge-CLS Interface, and
sizes and budgets in Spurge-CLS Specification.


1. Views
========

The Makefile builds the views in the table below from the repository and the
installed tools.

+---------+--------------------------------------------------------------------+
| View    | Contents                                                           |
+=========+====================================================================+
| GDS     | Layout of ``spurge_cls`` with the slices merged                    |
+---------+--------------------------------------------------------------------+
| LEF     | Abstract of the block: outline, pins and blockages                 |
+---------+--------------------------------------------------------------------+
| Liberty | Timing model of the block, at the SS and FF corners                |
+---------+--------------------------------------------------------------------+
| Netlist | Gate-level Verilog with scan flops, clock gates and stitched       |
|         | chains                                                             |
+---------+--------------------------------------------------------------------+
| SPEF    | Parasitics of the top and the slices                               |
+---------+--------------------------------------------------------------------+
| SDC     | Constraints for the modes ``func`` and ``shift``                   |
+---------+--------------------------------------------------------------------+
| Power   | Reports at idle, quarter and full load                             |
+---------+--------------------------------------------------------------------+
| IR      | Static drop maps of VDD and VSS at full load, and the bump list    |
|         | they use                                                           |
+---------+--------------------------------------------------------------------+


2. Clocks
=========

``clk`` enters at the north-west corner and is tapped from the chip's spine
there. It runs at 850 MHz in ``func`` and 100 MHz in ``shift``. ``ctl_clk``
enters on the west edge at 100 MHz and is asynchronous to ``clk``. The block's
insertion delay and skew stay within the limits of Spurge-CLS Specification,
section 7.1. The Liberty view carries the insertion delay, so the spine can be
balanced against it.

The port budgets of Spurge-CLS Specification, section 6, count from the mean
clock arrival at each interface's port registers, and every port has a register
next to its pin. The input delay of a budget is the part of the cycle that the
chip's logic may take to deliver an input, and the output delay is the part
that it keeps for an output.


3. Resets
=========

``rst_n`` (core) and ``ctl_rst_n`` (control) are asserted asynchronously and
released inside the block through synchronizers, so the chip needs no release
timing. Each must stay low for at least the shortest reset of Spurge-CLS
Specification, section 7.2.

The memory controller must be reset with ``rst_n``, because a read return must
never cross a core reset. A core reset loses every request in flight without a
response, so the compressor side must treat its outstanding tags as lost. It
also leaves the directory, pointers and bitmaps undefined, so every page has to
be mapped again. A control reset alone leaves traffic running.


4. Control port use
===================

After power-up, and after any reset, ``CORE_RESET_SEEN`` reads 1 and
``PAGE_INIT`` has no effect until it is cleared. Firmware maps the window in
this order.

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
request acceptance until the queued memory commands have been taken. ``MAPPED``
shows which pages are mapped, and ``DROPPED`` counts returns that had no
outstanding read, which point to a fault on the memory side.

Firmware can check ``CORE_RESET_SEEN`` to detect a core reset that it did not
request, and must then map the window again.


5. Memory controller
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


6. Compressor side
==================

The requester must keep the tags of its outstanding requests distinct and match
responses by tag, because responses leave in any order. It must hold
``req_valid`` and the request stable until the transfer, and it may hold
``rsp_ready`` low for any time without losing a response.


7. Scan
=======

Scan is full, with 78 chains of at most 500 flops. ``scan_in`` and ``scan_out``
bits ``[16k+15:16k]`` belong to slice k (``u_slice0`` to ``u_slice3``) and bits
``[77:64]`` to the top. Both clocks shift at 100 MHz. ``scan_en`` forces every
clock gate open and blocks SRAM access, and ``scan_mode`` bypasses the reset
synchronizers. In functional operation the chip holds ``scan_en`` and
``scan_mode`` low.


8. Power pins and bumps
=======================

The block has one supply, VDD and VSS. Its grid is a mesh on M8 and M9 over
the whole outline, fed directly by 70 bumps on a 50 um pitch, VDD and VSS
alternating. Their positions, relative to the block's lower-left corner, are
derived in Spurge-CLS Specification, section 9, and listed in the IR view. The
IR analysis feeds each rail at exactly these positions, so a different bump
placement needs the analysis repeated. M8 and M9 over the block carry power
only.
