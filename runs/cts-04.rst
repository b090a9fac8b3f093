=================================================================
Run cts-04: chains by bank, scan_clk delay and limits at the tree
=================================================================

Run cts-04 took the release-1.0 global placement through a new stitch,
detail placement and the clock-tree stages, to judge the chain order by
clock-gate bank, the ``scan_clk`` delay ahead of the hclk tree, the
``rx_capture`` offset and the 160 ps and fanout-32 limits before a full
run. Its flow was that of commit d125cb6 with these differences: the offset
was -5 ps, the offset's registers were no bank of their own, the order
started at the die's corner, no tie cell was repaired, and the tree stage
repaired setup with a margin of 0. Global route stopped on a script that
was being edited while the stage read it, so the run ends at the tree.

Stitch
======

The stitch report gave 50 bank crossings in all, against links between
banks on most of the 8,560 links of release 1.0, where 2,689 joined
different clock gates. The scan wiring, taken as the Manhattan distance of
each link after placement, grew from 15.1 mm to 26.7 mm, beside 314 mm of
routed wire in release 1.0.

Detail placement and tree
=========================

With the limits in the SDC, detail placement found 279 slew and 179 fanout
violations and repaired them with 789 buffers and 275 resized cells (0.8%
of the area). The tree stage then built the buffer trees of ``scan_en``, the
resets and the other static nets to fanout 32, 891 buffers in 21 nets
against 138 in one net. The hold repair of the tree stage, in the
functional mode with ``scan_en`` free, inserted far fewer buffers.

====================================  ===========  ========
Tree stage                            release-1.0  cts-04
====================================  ===========  ========
Hold buffers, first repair            2,804        1,290
Hold buffers, after the offsets       13           89
Design area with macros               12,670 um2   12,753 um2
Setup WNS at SS, placement estimate   +53.9 ps     +10.0 ps
Hold WNS at FF, placement estimate    +5.0 ps      +5.1 ps
====================================  ===========  ========

The setup loss came from the fanout repair. The net that a ``BUFx10``
drove into 103 loads in release 1.0 became a chain of three ``BUFx2``
(49, 76 and 91 ps at SS) on the aligner's ``tag_frame_end`` to
``u_shift.coarse`` paths::

  28.41  738.98 v place1699/Y (BUFx10_ASAP7_75t_L)
  49.40  788.38 v fanout3226/Y (BUFx2_ASAP7_75t_L)
  75.79  864.16 v fanout3225/Y (BUFx2_ASAP7_75t_L)
  91.23  955.39 v fanout3224/Y (BUFx2_ASAP7_75t_L)
   9.95   slack (MET)

The setup repair of the tree and global-route stages ran with a margin of
0 and stopped once the slack was positive. Both now repair to 50 ps, so that
the sizing of such chains keeps the 44.4 ps that the release asks for.

scan_clk delay
==============

The step after the tree loads FF alone with the capture SDC, in which both
trees run on ``scan_clk``, and tries delay chains on the hclk mux's
``scan_clk`` input. Before the chain the hclk tree was clocked at 194.5 ps
against 217.3 ps for the core_clk tree. The summed hold deficit of every
endpoint at FF against the 5 ps margin is given below for each chain.

======================  ===============  =================
Chain                   hclk tree at FF  Hold deficit
======================  ===============  =================
none                    194.5 ps         5,354 ps
one BUFx2               205.7 ps         2,734 ps
one BUFx4               211.8 ps         6,075 ps
one BUFx12              212.5 ps         5,850 ps
two BUFx2               215.3 ps         8,529 ps
four, last BUFx12       239.0 ps         28,382 ps
======================  ===============  =================

One ``BUFx2`` halves the deficit and leaves the hclk tree 11.6 ps ahead.
Any later arrival moves the deficit onto the core_clk to hclk paths faster
than it takes it off the other direction, so matching the means would have
doubled it.

Offsets
=======

The ``rx_capture`` registers hang on some 34 leaf nets, so the offset took
34 clusters, each hung on an earlier tree net through one to three
``BUFx4``. The settling rounds hung most of them again each time, and the
tree stage ended with the realized offsets below (``4_cts_skew_schedule.rpt``,
placement estimate at SS).

===============  ======  ==================  ==================
Group            Offset  release-1.0 error   cts-04 error
===============  ======  ==================  ==================
``rowbuf_read``  -50 ps  -7.8 to +6.9 ps     -14.1 to +16.3 ps
``queue_read``   -50 ps  -7.6 and -7.2 ps    -15.1 and +9.6 ps
``rx_capture``   -5 ps                       -27.9 to +9.0 ps
===============  ======  ==================  ==================

The first start of run release-1.1, with the offset at -20 ps, did the
same: five rounds of 26 to 34 rx clusters, and the macros 25 to 28 ps off.
The offset was left out of the schedule before the second start.

Clock banks
===========

The free core_clk flops came out 2.9 ps later than in release 1.0, but the
gated banks moved between -13.7 and +48.8 ps (lane 1 of the engine), so the
mean rose from 298.2 ps to 319.4 ps on placement estimates and the spread
of bank means from 26 to 49 ps. The tree builder balances gated branches
coarsely, and the delay buffers that the flow takes out again differed with
the new placement. The insertion delay and skew of the routed tree are
judged in run release-1.1.
