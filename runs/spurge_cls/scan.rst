======================
Scan chains of the top
======================

1. Result
=========

The scan stage (``flow/spurge_cls/scan.tcl``) rebuilds every ``DFFHQNx``
flop of the placed top as an ``SDFHx`` flop of the same drive, name and
place, stitches the chains by location and legalizes. It found 6,285 flops
to convert. The four flops of the two reset synchronizers are
``DFFASRHQNx1``, which has no scan twin, and stay out of the chains, because
``scan_mode`` drives both resets straight from their pins.

* ``u_core_reset.stage1`` and ``u_core_reset.stage2``
* ``u_control_reset.stage1`` and ``u_control_reset.stage2``

The chains of the run are listed in the table below. The slices' own
chains (16 for each slice, 485 to 494 flops) pass through the top to
``scan_in`` and ``scan_out`` bits 0 to 63 and are not changed here.

==========  ===========  ======  ====================
Port bits   Clock        Chains  Flops in each chain
==========  ===========  ======  ====================
64 to 73    ``clk``          10  564
74          ``clk``           1  563
75          ``ctl_clk``       1  82
==========  ===========  ======  ====================

Each chain takes a band of the strip from west to east and walks it in a
serpentine over 10 um rows. No chain ends on a synchronizer's first stage
(``*_sync.stage1``). Legalization moved no flop more than 2.2 um, and
``repair_design`` then added 186 buffers, most of them on ``scan_en``.

2. Limit missed
===============

The ``clk`` chains hold 563 and 564 flops against the limit of 500. The top
has 6,203 ``clk`` flops and twelve chains of its own, of which ``ctl_clk``
needs one, so eleven chains must carry them::

    clk flops                  6,203
    chains left for clk        12 - 1             =    11
    shortest possible          6,203 / 11         =   564
    chains needed at 500       ceil(6,203 / 500)  =    13

The planned top of 15,000 cells had 6,000 flops of chain capacity. The
synthesized top has 23,300 cells and 6,289 registers, mostly the port and
skid registers of the four 512-bit interfaces. Either the top gets two
more chains (``TOP_CHAINS`` of 14, ports ``scan_in[77:64]``) or its flop
count falls under 5,500. Neither is a change of the flow.

3. Not checked
==============

No shift simulation has been run through the chains. The SDFH flops have
only ``QN``, so every stage inverts, and a pattern must allow for it.
