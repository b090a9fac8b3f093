============
Release 1.1
============

Release 1.1 is signed off by run candidate-02: ``make signoff
SIGNOFF_ARGS=--record VIEWS_RUN=release-1.1`` in a fresh clone of commit
92af101 with a build folder that started empty, every stage from
synthesis to the read-back of the hand-off SDC in one run, 4 h 21 min
(runs/candidate-02.rst). It ended in::

  SIGNOFF PASS ohp: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every own check passed on ``7_eco`` and failed on its bad input, and the
hand-off SDC read back within 0.01 ps of sign-off in all nine sessions.
``runs/signoff.csv`` is the file that this run wrote with ``--record``.
``signoff run signoff/ohp.toml --release -j 8`` on the same build, with the
lock beside the checkout, ended in 23 min in::

  SIGNOFF PASS ohp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record group compared 16 of 16 figures. The testbench is that of
release 1.0: the lock group passed, and nothing under ``tb/`` changed.

Runs
====

======================  =========  ==============================================
Run                     Commit     Result
======================  =========  ==============================================
candidate-01            202d516    ``SIGNOFF FAIL``: grid and ir, the ``scan_clk``
                                   delay buffer's supply pins on no net
candidate-02            92af101    ``SIGNOFF PASS``, ``--release`` PASS
candidate-03            0de6c95    stopped in ECO round 2, no sign-off; the TTI
                                   bank offsets, after the release commit
======================  =========  ==============================================

Candidate-01 was started twice; its first start, at d125cb6, was stopped
at global route when the ``rx_capture`` offset's clusters never settled
(runs/candidate-01.rst). Commit 7ee766a fixed the supply pins, and
candidate-02 repeated the run from an empty build folder. Its figures equal
candidate-01's but for the IR drop, now computed on the layout as built,
and setup within 1.1 ps.

The TTI bank offsets of run cts-05 (commit 0de6c95) came after 92af101 and
are not part of release 1.1.

Figures
=======

Worst slack per mode and corner, with parasitics extracted from the layout
and 5% OCV, is given below beside release 1.0. TNS is 0 everywhere.

===============  ==========  ==========  ==========  ==========
Figure           1.0 SS      1.1 SS      1.0 FF      1.1 FF
===============  ==========  ==========  ==========  ==========
func setup       +54.4 ps    +60.1 ps    +174.3 ps   +157.8 ps
func hold        +22.6 ps    +27.7 ps    +6.5 ps     +6.9 ps
shift setup      +521.2 ps   +506.9 ps   +663.9 ps   +656.4 ps
shift hold       +22.6 ps    +24.5 ps    +6.5 ps     +6.9 ps
capture setup    +521.2 ps   +506.9 ps   +663.9 ps   +656.4 ps
capture hold     +22.6 ps    +24.5 ps    +6.5 ps     +6.9 ps
===============  ==========  ==========  ==========  ==========

The other figures follow.

=====================================  ==========================  ==========================
Figure                                 release-1.0                 candidate-02
=====================================  ==========================  ==========================
Hold buffers (own check)               6,008, 6.78%                3,027, 3.40%
Cell area                              6,461.9 um2                 6,496.5 um2
Placed cells                           42,947                      42,379
Utilization, routed                    61.2%                       61.3%
Power at TT on the workload            81.28 mW                    81.55 mW
Wire length, vias                      314.2 mm, 418,313           339.6 mm, 428,491
core_clk insertion, offsets included   304.1 ps                    315.9 ps (limit 350)
core_clk skew, flops without offset    42.8 ps                     61.5 ps (limit 80)
hclk skew                              22.0 ps                     24.2 ps (limit 80)
Offsets, worst error at SS             13.2 ps                     9.1 ps (limit 15)
Port-register skew, core_clk at SS     22.0 ps                     24.0 ps (limit 44.4)
Clock slew at TT                       47.4 ps                     48.3 ps (limit 60)
Worst data slew SS, TT, FF             304, 303, 319 ps            160, 131, 123 ps (limit 160)
Worst fanout                           122 loads, no limit         32 (limit 32)
SLVT cells                             3.3%                        3.4% (limit 35%)
DRC, router, LVS                       0, 0, 0 opens               0, 0, 0 opens of 42,515 nets
Static IR drop                         1.25% VDD                   1.55% VDD, 1.30% VSS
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
Class                                   release-1.0  candidate-02  share
======================================  ===========  ============  ==========
Scan shift, Q to SI or ``scan_out``     2,751        399           0.45%
D pins on scan_clk, core_clk/hclk pair  1,771        656           0.74%
D pins on scan_clk, one domain          0            1             0.00%
From an input port                      1,012        1,093         1.23%
Functional, core_clk                    474          878           0.99%
Total                                   6,008        3,027         3.40%
======================================  ===========  ============  ==========

The target of 3.0% is missed by 0.40 points, about 360 buffers. Three
attempts in this release went at it, each at a class of its own:

#. Chains by clock-gate bank took the scan shift class from 2,751 to 399.
#. The ``scan_clk`` delay chosen by the hold deficit took the core_clk/hclk
   pair class from 1,771 to 656. The rest is the derate on the unshared
   parts of the two trees, about 2 x 5% of 200 ps at FF in each direction.
#. The ``rx_capture`` offset was to take most of the 714 ``rx_data``
   buffers off the input-port class, but its clusters never settled (runs
   cts-04 and candidate-01) and it was left out.

The functional class holds 878, 613 of them in candidate-01 on the snapshot copy
``u_section_monitor.accepted_tti`` to ``snap_tti``, which the tree builder
clocks before the snapshot bank. A fourth attempt, the TTI accept and
capture banks clocked after the snapshot bank (run cts-05, commit 0de6c95),
took the tree stage's hold buffers from 1,719 to 1,236 on the same
placement, and run candidate-03 at 0de6c95 had 2,355 hold buffers (2.66%
of its cell area) after its first ECO round, with the functional class at
257. Candidate-03 was stopped in its second ECO round, and on its
routed tree the accept bank's offset was 15.6 ps off at its worst pin
against the 15 ps allowed (runs/candidate-03.rst). The offsets came after
the release commit and are not part of release 1.1. The next step on the
input ports is an offset realized by one branch for all 129 ``rx_word``
registers, placed together, in place of 34 clusters on their old leaves.

Worst paths
===========

``scripts/worst_paths.tcl`` gives the worst paths of each mode at SS and
FF on candidate-02's ``7_eco`` and SPEF, one corner a session, the shift
mode with the clock-gate Liberty of the views stage.

========  ======  ==========  =========================================================================
Mode      Corner  Slack       Path
========  ======  ==========  =========================================================================
func      SS      +60.1 ps    setup, ``dec_corr_uncorr[4]`` to ``u_corr_queue.capture_uncorr[4]``
func      FF      +157.8 ps   setup, ``dec_raw_word[0]`` register to the ``dec_raw_word[0]`` port
func      SS      +27.7 ps    hold, ``u_ahb_regs.tti_accepted[27]`` to ``tti_accepted[91]``, SI
func      SS      +30.4 ps    hold into a D pin, ``post_data[98]`` to ``u_regenerator.select_data[98]``
func      FF      +6.9 ps     hold, ``u_section_monitor.accepted_tti[191]`` to ``snap_tti[191]``, D
shift     SS      +506.9 ps   setup, ``core_rst_n`` to ``u_core_reset_sync.stage[0]``
shift     FF      +656.4 ps   setup, ``core_rst_n`` to ``u_core_reset_sync.stage[0]``
shift     SS      +24.5 ps    hold, ``snap_tti[253]`` to ``u_ahb_regs.tti_accepted[253]``, D
shift     FF      +6.9 ps     hold, ``u_section_monitor.accepted_tti[191]`` to ``snap_tti[191]``, D
capture   SS      +506.9 ps   setup, ``core_rst_n`` to ``u_core_reset_sync.stage[0]``
capture   FF      +656.4 ps   setup, ``core_rst_n`` to ``u_core_reset_sync.stage[0]``
capture   SS      +24.5 ps    hold, ``snap_tti[253]`` to ``u_ahb_regs.tti_accepted[253]``, D
capture   FF      +6.9 ps     hold, ``u_section_monitor.accepted_tti[191]`` to ``snap_tti[191]``, D
========  ======  ==========  =========================================================================

The worst functional setup is a port path: ``dec_corr_uncorr`` has the
580 ps input budget and 284 ps left in the block (Dietikon-OHP
Specification, section 13), and its capture register sits in the north
strip. Release 1.0's worst, the core reset register into the enable of the
``u_config`` clock gate (+54.4 ps), is no longer the limit. The next step
on it would be the capture register's place or a stronger input buffer.
The setup figure of the test modes is the 888.9 ps bound on ``core_rst_n``,
which is no path of ``scan_clk``.

The worst hold of every mode at FF, and the worst functional hold into a D
pin at FF, is the snapshot copy of the accepted TTI at +6.9 ps after
repair, so the three modes show the same figure. The repair holds every
hold path at its 5 ps margin and no more, so what limits the hold figures
is the number of buffers, not their slack. The next step on that path is
the TTI bank offsets (runs cts-05 and candidate-03).

What this release does not cover
================================

The macros have a typical view only, so their paths, power and IR drop are
estimates. The DRC deck ran on 48 of the die's 238 windows. Two mutants
survive (runs/bench-01.rst).
