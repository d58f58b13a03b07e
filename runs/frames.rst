================
Choice of FRAMES
================

The slice was synthesized by ``make -f flow/Makefile synth-slice`` at both
ends of the accepted range of ``FRAMES``, on the RTL of commit ``744dda5``. The
cell counts from the synthesis report are given in the table below.

==========  =============  ==============
FRAMES      Slice cells    Area (um2)
==========  =============  ==============
32          42,811         1.42E+04
24          42,218         1.42E+04
==========  =============  ==============

The bitmaps sit in SRAM rows of 256 bits whatever the region size, and the
search, merge and split logic is laid out for the full row, so a smaller
region saves only 593 cells (1.4%). Neither value comes near the planned
28,000 cells, which the 512-bit datapaths, the queues and scan set. The
planned 32 frames are kept, since they give each page the largest region for
almost the same size.
