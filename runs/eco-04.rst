================================================
Run eco-04: ECO rounds with an incremental route
================================================

Run eco-04 is the ECO stage of the release run (release-1.0): ``flow/eco.sh``
on its ``6_final.odb``, which differs from that of signoff-03 only in net
names (the stitch now renames the tie-low net). Each round repairs the
functional, shift and capture modes in sessions of their own
(``flow/eco_repair.tcl``, four threads each) and routes only what they
changed (``flow/eco_route.tcl``, twelve threads). Round 1 repairs against
the extraction of ``6_final`` with a hold margin of 8 ps, and every later
round against the extraction of the round before with 6 ps, until a round
changes nothing.

DRT-1231
========

In runs eco-01 and eco-02 the incremental route stopped after about 40
minutes with::

  [ERROR DRT-1231] Pin u_corr_engine.g_lane\[1\].u_lane.resolved\[1\]\[3\]$_SDFF_PP0_/SI
  does not have access point

A first round-1 route of this stage, on the signoff-03 layout and without
the fix below, stopped on the same pin in its third iteration, after 1 h
25 min on eight threads beside another route. The flop (``SDFHx1``, MX at 152.172, 113.670
um) is one that no repair touched. Its five nets were unchanged and routed,
all 29 cells within 1.5 um were unchanged, and the router's pin access had
found access points for every pin of the block (``#stdCellPinNoAp = 0``).
The only access point of SI lies on M1 at (152.685, 113.787) um. The net
``net3869`` from ``hold3893`` reaches the pin on M2::

  - net3869 ( u_corr_engine.g_lane\[1\].u_lane.resolved\[1\]\[3\]$_SDFF_PP0_ SI ) ( hold3893 Y )
    + ROUTED M3 ( 152937 113823 ) ( * 114525 )
    NEW M2 ( 152760 113823 0 ) ( 152937 * )
    NEW M2 ( 152757 113823 0 ) ( 152760 * )

SI of ``SDFHx1`` has an M2 shape from x = 152.639 to 152.762 um, and the
wire's vertex at x = 152.760 lies on it and on a gcell line (the gcells are
0.57 um). The router's window is cut on gcell lines. For a net that keeps
its wiring, a window takes the pins that the net's wire ends and vias meet
inside it, and then keeps only those pins' access points inside it. The
window east of that line holds the vertex but not the access point, 75 nm
west, and the router stops. The fault is the meeting of an old wire with a
pin away from its access points, not the ECO's cells: it comes back
wherever a repair opens a window across such a pin.

``flow/eco_access.py`` now lists, before each route, every routed net that
meets a pin above M1 at a point that a gcell line separates from the pin's
access point, and the route takes up those nets' wires as well. It checks
the preferred access point only, which can list a net that another access
point would have served, never miss one. On round 1 it listed 1,900 nets,
``net3869`` among them, all on the M2 part of the SI and D pins of
``SDFHx1``. If the router still stops on DRT-1231, the nets of the named
cell are taken up and the route started again, at most four times, and the
stage fails after that. ``ECO_ROUTE=full`` routes every net again and is
never taken on its own.

Rounds
======

Round 1 repaired against the extraction of ``6_final``, with the global
route's estimate for every net that a session changed. The sessions' own
timing at FF, and the cells that each added, resized or moved, are given
below.

=========  ===============  ==============  =============
Session    FF hold before   FF hold after   Cells changed
=========  ===============  ==============  =============
func       -4.2 ps          +8.0 ps         957
shift      -18.2 ps         +8.0 ps         1,717
capture    -20.5 ps         +8.0 ps         329
=========  ===============  ==============  =============

Setup was not touched (func +54.4 ps at SS before and after). After the
shift session, which leaves ``scan_en`` free, the capture session still
found 594 endpoints under its margin. The cause of that difference between
the two sessions was not traced.

The round-1 route routed 7,584 of the block's 43,086 signal nets: 5,379 that
the repair changed, 1,900 taken up for pin access and 337 that the router
moved to clear its own violations. It never met DRT-1231. Its violations per
iteration were 3,811, 734, 657, 5, 1, 1 and 0, and it took 50 min 25 s on
twelve threads (8 h 49 min of CPU, 19.8 GB at its peak). It left
314,193 um of wire and 418,313 vias, with no DRC violation, antenna or open
net (``7_1_route_summary.rpt``).

Round 2 repaired against the extraction of the round-1 layout. With a
margin of 6 ps it found nothing to change in any mode, so the round-1 layout
is ``7_eco``. The sessions' timing of the routed layout is given below.

=======  ==================  ==================  ==================
Mode     SS hold             TT hold             FF hold
=======  ==================  ==================  ==================
func     +22.6 ps            +13.4 ps            +6.5 ps
shift    +22.6 ps            +13.4 ps            +6.5 ps
capture  +22.6 ps            +13.4 ps            +6.5 ps
=======  ==================  ==================  ==================

The first start of round 2 stopped in the functional session's
``repair_design``::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'hold9372/Y'
  and net 'net9347' at grid (84075, 17955): found route to 1 pins, expected 2

On a database that a round has routed, the global route of the repair
session reached one pin of that round-1 hold buffer's net. Later rounds now
estimate the nets they change from their placement, and the global route
only gives them guides. The stage was started again. Its round-1 sessions
wrote byte-identical databases and net lists (SHA-256 compared), so the
round-1 route, whose inputs are keyed by content, was kept.

Hold margin
===========

In run eco-03 the full reroute took up to 6 ps from the repair sessions'
estimate at FF, and shift hold closed at +1.8 ps. Routing only the changed
nets, the round-1 route took 1.5 ps from the estimate (+8.0 to +6.5 ps at
FF in every mode), since every net that no session touched kept the wiring
and the parasitics that the repair had timed. The second round then timed
the whole block from its extraction and found every endpoint above its
6 ps margin.

What this run does not cover
============================

The figures above are the repair sessions' own timing, with three corners in
one session. The sign-off command's timing of the same layout is in the
release-1.0 record. The access check reads the preferred access point of
each pin only, so some of the 1,900 nets may not have needed to move. The
round-1 margin of 8 ps was kept from eco-03 and was not lowered to trade
hold buffers against the second round.
