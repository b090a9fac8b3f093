=============================================================
Run candidate-01: first release 1.1 candidate, commit 202d516
=============================================================

Run candidate-01 is ``make signoff SIGNOFF_ARGS=--record
VIEWS_RUN=release-1.1`` in a fresh clone of commit 202d516 with a build
folder that started empty. It built every stage from synthesis to the
hand-off views, ran the whole ``signoff`` command in the ``func``, ``shift``
and ``capture`` modes with the own checks beside it, and read the hand-off
constraints back. Sign-off failed on two groups, and make stopped with exit
status 2::

  SIGNOFF FAIL ohp (not signed off): 26 passed; failed: grid, ir; not applicable: lock, antenna, rebuilt, levels, faults, record

Every other group passed, every own check passed on ``7_eco`` and failed on
its bad input, and the hand-off SDC read back within 0.01 ps of sign-off in
all nine sessions. Release 1.1 is therefore not signed off, and release 1.0
(commit e5e11ec) stays the signed-off release.

Release 1.1 keeps the RTL of release 1.0 and changes the flow and the
constraints. The scan chains are ordered by clock-gate bank, six on core_clk
and two on hclk. A delay buffer on the hclk mux's ``scan_clk`` input brings
the hclk tree near the core_clk tree in shift and capture. Data slew and
fanout are held to 160 ps and 32. The ECO estimates the nets that earlier
sessions of a round changed, and the shift SDC takes its port reference
with the clock gates open. The plan was reviewed before the run
(Dietikon-OHP Design Review, section 3).

Starts
======

The release run was started twice, each time from an empty build folder.
The first start, at commit d125cb6, carried an ``rx_capture`` offset of
-20 ps on the 129 ``rx_data`` capture registers. Its 34 clusters never
settled at the tree stage: five rounds hung 26 to 34 of them again, and
the macro offsets ended 24.9 and 27.9 ps off their targets
(``4_cts_skew_schedule.rpt``), where the own check allows 15 ps on the
routed tree. That start was stopped during global route. Commit 202d516
takes the group out of the schedule, and the second start ran to the end
without a stop.

======================================  ============  ============
Stage                                   release-1.0   candidate-01
======================================  ============  ============
Synthesis to scan replacement           2 min         2 min
Global placement, stitch, detailed      9 min         15 min
Clock trees and scan_clk delay          5 min         11 min
Global route                            12 min        12 min
Detailed route (twelve threads)         1 h 11 min    1 h 1 min
Fill, extraction, GDS                   2 min         2 min
ECO round 1 repair, three modes         12 min        13 min
ECO round 1 route (twelve threads)      50 min        1 h 1 min
ECO round 2 repair, three modes         13 min        10 min
Views, hand-off SDC                     6 min         5 min
Sign-off and own checks                 23 min        22 min
Read-back of the hand-off SDC           3 min         with sign-off
Total                                   4 h 4 min     3 h 34 min
======================================  ============  ============

Release 1.0's total includes three starts of its ECO stage.

Scan chains
===========

The stitch gave eight chains of 1,105, 1,105, 1,106, 1,105, 1,105, 1,106,
968 and 968 flops, with 50 bank crossings in all
(``3_scan_chains.rpt``)::

  chain  clock      length  banks  crossings
  0      core_clk     1105      2          1
  1      core_clk     1105      9          8
  2      core_clk     1106      1          0
  3      core_clk     1105      1          0
  4      core_clk     1105      7          6
  5      core_clk     1106      3          2
  6      hclk          968     10          9
  7      hclk          968     25         24

The longest chain fell from 1,936 to 1,106 flops, so a full shift takes
1,106 cycles in place of 1,936.

Trees under scan_clk
====================

The scan_clk step after the tree found the hclk tree at 200.4 ps and the
core_clk tree at 220.1 ps at FF and chose one ``BUFx2`` (SLVT) on the hclk
mux's ``scan_clk`` input::

  scan_clk delay none: hold deficit 6886.9 ps
  scan_clk delay 1, last BUFx2_ASAP7_75t_SL: hold deficit 478.0 ps, hclk tree 211.6 ps
  scan_clk delay 1, last BUFx4_ASAP7_75t_SL: hold deficit 2659.7 ps, hclk tree 217.7 ps
  scan_clk delay 2, last BUFx2_ASAP7_75t_SL: hold deficit 4954.6 ps, hclk tree 221.2 ps
  scan_clk at FF after: core_clk tree 220.1 ps, hclk tree 211.7 ps, difference 8.5 ps

ECO sessions
============

The hold buffers of each stage are compared below, counted as the
instances named ``hold*`` at the start of each session. The capture
session, which comes after the shift session, found 10 endpoints under its
margin, where release 1.0 found 594 (run eco-05 gives the two causes, both
fixed now).

======================================  ===========  ===========
Hold buffers added                      release-1.0  candidate-01
======================================  ===========  ===========
Clock-tree stage                        2,817        1,722
Global route stage                      188          209
ECO round 1, func                       957          385
ECO round 1, shift                      1,717        702
ECO round 1, capture                    329          9
ECO round 2                             0            0
Total                                   6,008        3,027
======================================  ===========  ===========

The shift session of round 1 started at -24.2 ps at SS and -22.1 ps at FF
with 702 endpoints under its margin, and the capture session started at
+1.6 ps at FF with 10.

Round 2 found every mode at +6.9 ps at FF and changed nothing. The round-1
route took 5,049 of 42,515 signal nets (2,215 changed by the repair, 2,593
taken up for pin access, 273 moved by the router), with no DRT-1231.

Sign-off failures
=================

The ``grid`` and ``ir`` groups failed on one cell::

  FAIL  grid   fail pins: 2 supply pins are on no net of their kind (global_connect ties cells that were added late): scan_clock_delay_1/VDD, scan_clock_delay_1/VSS
  ERROR ir     error run: the current of scan_clock_delay_1 cannot be counted, since their supply pins are on no supply net

``flow/cts_scan.tcl`` made the ``scan_clk`` delay buffer dont_touch, and
every later ``global_connect`` passed over it::

  [WARNING ODB-0383] scan_clock_delay_1 is marked do not touch and will be skipped in global connections.

The cell abuts the rows' rails, so its supplies are drawn and LVS passed,
but the database had its VDD and VSS pins on no net. Commit 7ee766a joins
the chain to the supplies before it is made dont_touch and stops the stage
if a pin is still unconnected. On a copy of this run's ``7_eco.odb`` with
the two pins connected by ``global_connect``, ``signoff run --only grid,ir``
passed ``grid`` (7 of 7) and ``ir`` with a worst static drop of 1.55% on VDD
(10.8 mV) and 1.30% on VSS (9.1 mV), against 3%. The fixed stage, run again
on this run's ``4_1_cts.odb``, chose the same buffer with the same figures
and left it on VDD and VSS and dont_touch. The release run has to be repeated from
an empty build folder at a commit that carries the fix, and ``runs/signoff.csv``
was not renewed by this run.

Figures
=======

Worst slack per mode and corner, with parasitics extracted from the layout
and 5% OCV, is given below beside release 1.0. TNS is 0 everywhere.

===============  ==========  ==========  ==========  ==========
Figure           1.0 SS      1.1 SS      1.0 FF      1.1 FF
===============  ==========  ==========  ==========  ==========
func setup       +54.4 ps    +60.9 ps    +174.3 ps   +157.7 ps
func hold        +22.6 ps    +27.8 ps    +6.5 ps     +6.9 ps
shift setup      +521.2 ps   +507.0 ps   +663.9 ps   +656.0 ps
shift hold       +22.6 ps    +24.5 ps    +6.5 ps     +6.9 ps
capture setup    +521.2 ps   +507.0 ps   +663.9 ps   +656.0 ps
capture hold     +22.6 ps    +24.5 ps    +6.5 ps     +6.9 ps
===============  ==========  ==========  ==========  ==========

The other figures follow.

=====================================  ==========================  ==========================
Figure                                 release-1.0                 candidate-01
=====================================  ==========================  ==========================
Hold buffers (own check)               6,008, 6.78%                3,027, 3.40%
Cell area                              6,461.9 um2                 6,496.5 um2
Placed cells                           42,947                      42,379
Utilization, routed                    61.2%                       61.3%
Power at TT on the workload            81.28 mW                    81.55 mW
Wire length, vias                      314.2 mm, 418,313           339.6 mm, 428,491
core_clk insertion, offsets included   304.1 ps                    315.9 ps (limit 350)
core_clk skew, flops without offset    42.8 ps                     61.5 ps (limit 80)
hclk skew                              22.0 ps                     24.1 ps (limit 80)
Offsets, worst error at SS             13.2 ps                     9.1 ps (limit 15)
Port-register skew, core_clk at SS     22.0 ps                     24.0 ps (limit 44.4)
Clock slew at TT                       47.4 ps                     48.3 ps (limit 60)
Worst data slew SS, TT, FF             304, 303, 319 ps            160, 131, 123 ps (limit 160)
Worst fanout                           122 loads, no limit         32 (limit 32)
SLVT cells                             3.3%                        3.4% (limit 35%)
DRC, router, LVS                       0, 0, 0 opens               0, 0, 0 opens of 42,515 nets
Static IR drop                         1.25% VDD                   1.55% VDD on the fixed copy
Mutants, coverage                      29 of 30, 99.5% lines       29 of 30, 99.5% lines
Scan chains                            947 to 1,936 flops          968 to 1,106 flops
=====================================  ==========================  ==========================

The worst data slew and fanout are the same in all three modes at each
corner. The slew at SS, 159.5 ps, is on ``offset_rowbuf_read_1_3/Y``, a
buffer of the row-buffer macros' clock offset, and at TT and FF on logic
pins (``_39819_/B``, ``place5645/A``). The power is the workload's at TT
with the 32 mW of assumed macro power, and an estimate (Dietikon-OHP
Specification, section 6).

Hold buffers by class
=====================

``scripts/hold_classes.tcl`` on this run's ``7_eco`` sorts the buffers as
below, beside release 1.0.

======================================  ===========  ============  ==========
Class                                   release-1.0  candidate-01  share
======================================  ===========  ============  ==========
Scan shift, Q to SI or ``scan_out``     2,751        399           0.45%
D pins on scan_clk, core_clk/hclk pair  1,771        656           0.74%
D pins on scan_clk, one domain          0            2             0.00%
From an input port                      1,012        1,093         1.23%
Functional, core_clk                    474          877           0.98%
Total                                   6,008        3,027         3.40%
======================================  ===========  ============  ==========

The target of 3.0% is missed by 0.40 points, about 360 buffers. Three
attempts went at it, each at a class of its own:

#. Chains by clock-gate bank took the scan shift class from 2,751 to 399.
#. The ``scan_clk`` delay chosen by the hold deficit took the core_clk/hclk
   pair class from 1,771 to 656. The rest is the derate on the unshared
   parts of the two trees, about 2 x 5% of 200 ps at FF in each direction.
#. The ``rx_capture`` offset was to take most of the 714 ``rx_data``
   buffers off the input-port class, but its clusters never settled (run
   cts-04 and the first start above) and it was left out.

The functional class grew by 403. Of its 877 buffers, 613 sit on the
snapshot copy ``u_section_monitor.accepted_tti`` to ``snap_tti``, a
flop-to-flop path from the TTI accept bank into the snapshot bank, which
the tree builder now clocks later than the accept bank. The next step on it
is to balance the two gated branches at the tree stage, with a delay buffer
at the root of the accept branch. The next step on the input ports is an offset realized
by one branch for all 129 ``rx_word`` registers, placed together, in place
of 34 clusters on their old leaves.

Worst paths
===========

``scripts/worst_paths.tcl`` gives the worst paths of each mode at SS and
FF on this run's ``7_eco`` and SPEF, one corner a session, the shift mode
with the clock-gate Liberty of the views stage.

========  ======  ==========  =========================================================================
Mode      Corner  Slack       Path
========  ======  ==========  =========================================================================
func      SS      +60.9 ps    setup, ``dec_corr_uncorr[4]`` to ``u_corr_queue.capture_uncorr[4]``
func      FF      +157.7 ps   setup, ``dec_raw_word[0]`` register to the ``dec_raw_word[0]`` port
func      SS      +27.8 ps    hold, ``u_ahb_regs.tti_accepted[84]`` to ``tti_accepted[52]``, SI
func      FF      +6.9 ps     hold, ``u_section_monitor.accepted_tti[191]`` to ``snap_tti[191]``, D
shift     SS      +507.0 ps   setup, ``core_rst_n`` to ``u_core_reset_sync.stage[0]``
shift     FF      +656.0 ps   setup, ``core_rst_n`` to ``u_core_reset_sync.stage[0]``
shift     SS      +24.5 ps    hold, ``snap_tti[286]`` to ``u_ahb_regs.tti_accepted[286]``, D
shift     FF      +6.9 ps     hold, ``u_section_monitor.accepted_tti[191]`` to ``snap_tti[191]``, D
capture   SS      +507.0 ps   setup, ``core_rst_n`` to ``u_core_reset_sync.stage[0]``
capture   FF      +656.0 ps   setup, ``core_rst_n`` to ``u_core_reset_sync.stage[0]``
capture   SS      +24.5 ps    hold, ``snap_tti[286]`` to ``u_ahb_regs.tti_accepted[286]``, D
capture   FF      +6.9 ps     hold, ``u_section_monitor.accepted_tti[191]`` to ``snap_tti[191]``, D
========  ======  ==========  =========================================================================

The worst functional setup is now a port path. ``dec_corr_uncorr`` has the
580 ps input budget and 284 ps left in the block (Dietikon-OHP
Specification, section 13), and its capture register sits in the north
strip. Release 1.0's worst, the core reset register into the enable of the
``u_config`` clock gate (+54.4 ps), is no longer the limit. The next step
on it would be the capture register's place or a stronger input buffer.
The setup figure of the test modes is the 888.9 ps bound on ``core_rst_n``,
which is no path of ``scan_clk``.

The worst hold of every mode at FF is now a D pin: the snapshot copy of the
accepted TTI, at +6.9 ps after repair, so the three modes show the same
figure for that reason. The worst functional hold into an SI pin, at SS,
is a scan link inside the hclk TTI banks. The repair holds every hold path
at the 5 ps margin and no more, so the hold figures of this release stand
at the margin. What limits them is the number of buffers, not their slack.

What this run does not cover
============================

The static IR drop of the layout as built was not computed, since the
``ir`` group stopped on the unpowered buffer; the figure above comes from
the copy with the two pins connected. The macros have a typical view only, so their paths,
power and IR drop are estimates. The DRC deck ran on 48 of the die's 238
windows. ``signoff run --release`` was not run, since sign-off failed.
