=====================================================================
Run candidate-04: release 1.2, TIM_MODE and four mends, full run
=====================================================================

Run candidate-04 lays out release 1.2 from an empty build folder in a
fresh clone. ``make eco`` ran at commit 2426f7c, the last change to
``rtl/``, and the sign-off (``make signoff SIGNOFF_ARGS=--record
VIEWS_RUN=candidate-04``) ran after ``git pull`` of commits that touched
only the bench, the documents and the new dwell check, so make rebuilt
nothing but the views. The first sign-off ended in::

  SIGNOFF FAIL ohp (not signed off): 28 passed; failed: clocks

Cause
=====

The failing item was the port-register skew of core_clk at SS::

  fail port_skew/func/SS/core_clk | 0.048286 ns (at most 0.044444),
  u_corr_queue.capture_uncorr[6]$_DFF_P_/CLK at 0.3158, mean 0.2675;
  5 of 468 port registers over

The capture registers of ``dec_corr_uncorr`` sit in the north-east corner,
about 45 um east of their pins, on leaf ``clknet_leaf_162``. The tree
builder feeds that leaf and two more (161 and 172) through one long-wire
buffer, ``wire7006``, from a level-5 buffer at the south edge
(x 130, y 7 um) up to y 127 um, so the three leaves arrived 40 to 44 ps
after the port registers' mean, against 25 ps or less for the other
leaves of the corner. In release 1.1 (run candidate-02) the same figure
was 24.0 ps. The worst functional setup path was the same registers' port
path, ``dec_corr_uncorr[15]`` to ``capture_uncorr[15]``, at +36.1 ps, which
the late clock helped.

Attempted fix
=============

Commit e87a066 added a last ECO round (``flow/port_clock.tcl``). Once the
rounds converged, its functional session moved each core_clk leaf whose
port registers arrived more than 30 ps after their mean onto the net of the
same tree, within 30 um, that brought it closest to 30 ps, and the round
then repaired and routed as the others. Rounds 1 and 2 ran again under make
and wrote the same databases byte for byte, so round 1's route was kept by
its key. Round 3 moved leaf 162 (44.0 ps late) and leaf 172 (39.7 ps) onto
``clknet_5_28_0``, 6.9 and 18.2 um away, each expected at about 20 ps after
the mean. Its route gave::

  slow  setup WNS   -100.5 TNS    -1284.1  hold WNS     27.8 TNS        0.0

The worst path was the port path of ``dec_corr_uncorr[6]``, at -101.2 ps,
through 15 hold buffers. Round 3's shift session had estimated the moved
clock nets from their placement, found hold at FF 3.9 ps short, and
buffered the port paths, while on the routed tree leaf 162 came only 9 ps
earlier (35.1 ps after the mean) and the added loads made leaves 164 and
165 late in turn. Round 4's repair stopped on signal 11 in
``repair_timing``. The run was stopped there.

Commit c135a68 takes the move out again, so make rebuilds round 2's
database, and lists the item in ``signoff/pending``. A leaf has to move
before the first hold repair, in the tree stage, since every later repair
has already sized the port paths for the late clock. The next full run
makes that move, or holds the capture registers in the north strip.

Sign-off
========

The database of round 2 (``7_eco``, the same bytes as the first sign-off's)
was signed off again at commit c135a68 with the pending row:
``make -o build/ohp/7_eco.odb signoff SIGNOFF_ARGS=--record
VIEWS_RUN=candidate-04``. It ended in::

  SIGNOFF OPEN ohp (not signed off): 28 passed; open: clocks; not applicable:
  antenna, rebuilt, levels, faults, record

Its figures equal the first sign-off's. The hand-off SDC read back within
0.01 ps of sign-off in all nine sessions, and every own check failed on its
bad input. ``runs/signoff.csv`` is the file that this sign-off wrote. No
``--release`` run was made, since the release bars allow no open item.

Make passes ``-o`` to no sub-make, so ``own-checks`` and
``own-checks-bad`` each ran ``flow/eco.sh`` again, side by side. Both
rebuilt rounds 1 and 2 and wrote ``7_eco`` with the same bytes as before,
which shows the reverted scripts rebuild the signed-off database, but the
clock-tree check read the SPEF while the other copy was being written and
stopped on a syntax error (STA-1670). ``make own-checks`` on the finished
database then passed every check, as in the first sign-off. The signoff
target now passes ``-o`` for the database to its sub-makes.

Time
====

``make eco`` took 1 h 56 min: synthesis to scan replacement 1 min,
placement 11 min, clock trees 9 min, global route 8 min, detailed route
38 min, fill and extraction 1 min, ECO round 1 repair 7 min and route
31 min, round 2 6 min. The first sign-off with the views, own checks and
read-back took 21 min. A ``make -n signoff`` before it ran the signoff
command once more, since make runs a recipe line that calls ``$(MAKE)``
even with ``-n``, and ended in the same verdict.

Figures
=======

The figures of the sign-off are given below beside release 1.1's (run
candidate-02).

=====================================  ==========================  ==========================
Figure                                 candidate-02                candidate-04
=====================================  ==========================  ==========================
func setup at SS, TT, FF               +60.1, +123.7, +157.8 ps    +36.1, +117.2, +162.9 ps
func hold at SS, TT, FF                +27.7, +14.4, +6.9 ps       +27.7, +14.8, +7.1 ps
shift and capture setup                +506.9, +604.6, +656.4 ps   +509.0, +605.8, +655.1 ps
shift and capture hold                 +24.5, +14.4, +6.9 ps       +24.7, +14.8, +7.1 ps
Port-register skew, core_clk at SS     24.0 ps                     48.3 ps (limit 44.4)
core_clk insertion, skew (own check)   315.9 ps, 61.5 ps           336.6 ps, 64.7 ps
hclk skew                              24.2 ps                     21.8 ps
Offsets, worst error at SS             9.1 ps                      10.8 ps
Hold buffers                           3,027, 3.40%                2,413, 2.72%
Synthesized cells                      35,614                      35,758
Placed cells, cell area                42,379, 6,496.5 um2         41,823, 6,468.8 um2
Utilization, routed                    61.3%                       61.2%
Wire length, vias                      339.6 mm, 428,491           336.9 mm, 425,852
Static IR drop, VDD and VSS            1.55%, 1.30%                0.89%, 0.83%
Power at TT on the workload            81.55 mW                    81.42 mW
Clock slew at TT                       48.3 ps                     38.6 ps
Scan chains                            1,105 to 1,106 and 968      1,106 to 1,107 and 969
=====================================  ==========================  ==========================

Hold buffers by class
=====================

``scripts/hold_classes.tcl`` sorts the hold buffers of ``7_eco`` by the
path that needs them, as below beside release 1.1's.

======================================  ============  ============  ==========
Class                                   candidate-02  candidate-04  Share
======================================  ============  ============  ==========
Scan shift, Q to SI or ``scan_out``     399           313           0.35%
D pins on scan_clk, core_clk/hclk pair  656           931           1.05%
From an input port                      1,093         950           1.07%
Functional, core_clk                    878           219           0.25%
Total                                   3,027         2,413         2.72%
======================================  ============  ============  ==========

The functional class fell most. In release 1.1, 613 of its buffers sat on
the snapshot copy of the accepted TTI between two gated banks, and here
its worst hold into a D pin at SS is that copy at +31.0 ps. The
core_clk/hclk pair class grew by 275. The 3.0% target is met on this
layout, by a tree that differs from release 1.1's with no change to the
tree script, so it rests on this run and not on a cause that has been
found.

Worst paths
===========

``scripts/worst_paths.tcl`` gives the worst paths on ``7_eco``, one mode
and corner a session.

========  ======  ==========  =========================================================================
Mode      Corner  Slack       Path
========  ======  ==========  =========================================================================
func      SS      +36.1 ps    setup, ``dec_corr_uncorr[15]`` to ``u_corr_queue.capture_uncorr[15]``
func      FF      +162.9 ps   setup, the same path
func      SS      +27.7 ps    hold, ``u_corr_queue.capture_queue[2]`` to a lane's ``resolved[3][5]``, SI
func      FF      +7.1 ps     hold, ``cfg_bus[640]`` to ``cfg_bus[738]``, SI
func      FF      +7.9 ps     hold into a D pin, ``post_data[21]`` to ``u_regenerator.select_data[21]``
shift     SS      +509.0 ps   setup, ``core_rst_n`` to ``u_core_reset_sync.stage[0]``
shift     SS      +24.7 ps    hold, ``snap_tti[159]`` to ``u_ahb_regs.tti_accepted[159]``, D
shift     FF      +655.1 ps   setup, ``core_rst_n`` to ``u_core_reset_sync.stage[0]``
shift     FF      +7.1 ps     hold, ``cfg_bus[640]`` to ``cfg_bus[738]``, SI
========  ======  ==========  =========================================================================

The capture mode has the same worst paths as the shift mode (its sign-off
figures are equal), and was not run through the script.

What this run does not cover
============================

The port-register skew item is open, so release 1.2 is not signed off. The
macros have a typical view only, the DRC deck ran on 48 of the die's 238
windows, and two mutants survive (runs/bench-01.rst).
