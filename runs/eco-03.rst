========================================
Run eco-03: hold margin of the ECO stage
========================================

Run eco-03 repeats the ECO stage of eco-02 on the same ``6_final.odb`` with
a wider hold margin, to close the shift-mode hold miss of run signoff-02
(-1.1 ps at FF). In eco-02 the shift session had reached +4.1 ps at FF by
its own estimate, and the full reroute of the ECO stage cost up to 5.2 ps at
the worst endpoint. Each margin below was tried in a build folder of its own,
with the repair sessions of ``flow/eco_repair.tcl`` (four threads each).

Repair at 8 and 10 ps
=====================

The sessions' own timing at FF after the repair is given below, with the
number of cells that each session added, resized or moved.

=======  ============  ==================  =============  ===================
Margin   func FF hold  func cells changed  shift FF hold  shift cells changed
=======  ============  ==================  =============  ===================
5 ps     +5.0 ps       188                 +4.1 ps        1,274 (eco-02)
8 ps     +8.0 ps       957                 +8.0 ps        1,717
10 ps    +10.0 ps      1,730               +3.5 ps        1,675
=======  ============  ==================  =============  ===================

At 10 ps the functional session first stopped on the global route that
closes the incremental repair::

  [ERROR GRT-0116] Global routing finished with congestion.

Those guides only time the new nets in the session, and the routing stage
routes the whole block globally again, so ``global_route -end_incremental``
now takes ``-allow_congestion``. The shift session at 10 ps then stopped
short of its margin at ``cfg_tti_expected[144]``::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The 8 ps margin reached its target in both sessions without RSZ-0064, and
was committed (commit 52e6b55).

Routing and timing at 8 ps
==========================

The full route of the changes took 1 h 19 min of wall time on twelve
threads, against 58 min in eco-02, because another twelve-thread route ran
on the same 15 cores for most of it. The violations per iteration were
12,269, 1,061, 648, 11, 4, 4 and 0. It left 313,891 um of wire and 417,609
vias, with no DRC violation, antenna or open net.

``signoff run signoff/ohp.toml --only timing -j 4`` on that layout passed
every hold and setup item. Its only failure was the pending row for the
shift hold, under which nothing failed any more::

  fail pending/hold/shift/FF: nothing fails under the pending row
       ohp:slack:hold/shift/FF: remove the row

The worst slack per mode and corner against run signoff-02 is given below.

===========  ====================  ====================
Check        signoff-02 (5 ps)     eco-03 (8 ps)
===========  ====================  ====================
func setup   +48.4 ps SS           +56.2 ps SS
func hold    +2.8 ps FF            +5.7 ps FF
shift hold   -1.1 ps FF            +1.8 ps FF
shift hold   +5.1 ps TT            +12.3 ps TT
===========  ====================  ====================

The worst shift-mode endpoint is now ``u_frame_align.rx_word[22]`` from
``rx_data[22]`` at FF, and three endpoints lie under 2 ps. The reroute again
took up to 6 ps from the session's estimate, so the margin leaves about 2 ps.
The own cell check counts 5,679 hold buffers, 6.43% of the cell area
(limit under 8%), against 5.13% in eco-02.

The other sign-off groups were not run on this layout here; the whole run
is ``make signoff`` from a clean checkout (run signoff-03).
