==================================================================
Run candidate-05: release 1.2, port registers at their mean
==================================================================

Run candidate-05 lays out release 1.2 again from an empty build folder in a
fresh clone. Synthesis and placement ran at commit 5223903, the clock-tree
stage and everything after it at commit 58c06e7, which adds the port-register
offsets to ``flow/cts.tcl`` and changes nothing that placement reads. The
sign-off (``make -o build/ohp/7_eco.odb signoff SIGNOFF_ARGS=--record
VIEWS_RUN=candidate-05``) ran at commit 7462259, which takes the pending row
of the port-register skew out. It ended in::

  SIGNOFF PASS ohp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Cause and fix
=============

Run candidate-04 missed the core_clk port-register skew at SS by 3.9 ps
(48.3 ps against 44.4). Five capture registers of ``dec_corr_uncorr`` sat
on a north-east leaf that the tree builder feeds through one long-wire
buffer from the south edge, and the hold repair of the tree stage had
buffered their port paths for the late clock (runs/candidate-04.rst).

The tree stage now finds every register that a port reaches through logic,
or that reaches a port, and hangs each one that lies more than 25 ps from
its clock's port-register mean on an offset at that mean, before the first
hold repair (specification, section 7.2). Its log on this run::

  Port registers of core_clk: 469, mean 296.3 ps, worst +41.5 ps (u_corr_queue.capture_uncorr\[6\]$_DFF_P_/CLK)
  Port registers of core_clk hung at their mean: 18, at +1.3 ps from the flops' mean
  Port registers of hclk: 1917, mean 269.0 ps, worst +9.8 ps (hrdata\[3\]$_SDFFE_PN0P_/CLK)
  Port registers of core_clk as built: mean 310.3 ps, worst -24.4 ps (u_corr_queue.capture_queue\[2\]$_DFF_P_/CLK)

The 18 registers are 15 of the 16 capture registers of
``dec_corr_uncorr``, two of ``capture_queue`` and ``tx_sor``, hung in five
clusters. Sign-off on the
routed tree::

  pass port_skew/func/SS/core_clk | 0.020187 ns (at most 0.044444),
  u_corr_engine.g_lane[1].u_lane.retire_slot[0]$_DFF_P_/CLK at 0.2905, mean 0.2703; 0 of 468 port registers over

The port path of ``dec_corr_uncorr`` no longer carries hold buffers for a
late clock, and the worst functional setup at SS moved from that path
(+36.1 ps) to the raw-row output ``dec_raw_word[2]`` (+66.8 ps).

Time
====

Synthesis to scan replacement took 4 min, placement 8 min, clock trees
7 min, global route 5 min, detailed route 27 min, fill and extraction
1 min. ECO round 1 took 6 min of repair and 23 min of route, round 2 6 min
and 21 min (one hold buffer of the shift session), and round 3 changed
nothing, 1 h 52 min in all. The sign-off with the views, own checks and
read-back took 17 min.

Figures
=======

The figures of the sign-off are given below beside those of run
candidate-04.

=====================================  ==========================  ==========================
Figure                                 candidate-04                candidate-05
=====================================  ==========================  ==========================
func setup at SS, TT, FF               +36.1, +117.2, +162.9 ps    +66.8, +126.2, +162.2 ps
func hold at SS, TT, FF                +27.7, +14.8, +7.1 ps       +26.1, +14.6, +7.4 ps
shift and capture setup                +509.0, +605.8, +655.1 ps   +502.5, +601.1, +651.3 ps
shift and capture hold                 +24.7, +14.8, +7.1 ps       +21.2, +14.6, +7.3 ps
Port-register skew, core_clk           48.3, 42.2, 39.0 ps         20.2, 20.4, 20.7 ps
core_clk insertion, skew (own check)   336.6 ps, 64.7 ps           341.3 ps, 69.3 ps
hclk skew                              21.8 ps                     21.2 ps
Offsets, worst error at SS             10.8 ps                     9.0 ps
Hold buffers                           2,413, 2.72%                2,426, 2.73%
Synthesized cells                      35,758                      35,758
Placed cells, cell area                41,823, 6,468.8 um2         41,839, 6,469.6 um2
Utilization, routed                    61.2%                       61.2%
Wire length, vias                      336.9 mm, 425,852           334.3 mm, 424,352
Static IR drop, VDD and VSS            0.89%, 0.83%                0.90%, 0.83%
Power at TT on the workload            81.42 mW                    81.46 mW
Clock slew at TT                       38.6 ps                     39.4 ps
Scan chains                            1,106 to 1,107 and 969      1,106 to 1,107 and 969
=====================================  ==========================  ==========================

The core_clk insertion delay rose by 4.7 ps to 341.3 ps at
``issued[3][6]`` of lane 0, against the 350 ps allowed.

Hold buffers by class
=====================

``scripts/hold_classes.tcl`` on ``7_eco`` gives the classes below.

======================================  ============  ============  ==========
Class                                   candidate-04  candidate-05  Share
======================================  ============  ============  ==========
Scan shift, Q to SI or ``scan_out``     313           358           0.40%
D pins on scan_clk, core_clk/hclk pair  931           976           1.10%
From an input port                      950           858           0.97%
Functional, core_clk                    219           234           0.26%
Total                                   2,413         2,426         2.73%
======================================  ============  ============  ==========

The input-port class fell by 92 buffers, those of the late capture clock.

Worst paths
===========

``scripts/worst_paths.tcl`` gives the worst paths on ``7_eco``, one mode
and corner a session (the shift mode with the clock-gate Liberty of the
views stage).

========  ======  ==========  =========================================================================
Mode      Corner  Slack       Path
========  ======  ==========  =========================================================================
func      SS      +66.8 ps    setup, ``dec_raw_word[2]`` register to its output
func      FF      +162.2 ps   setup, the same path
func      SS      +26.1 ps    hold, ``scan_in[4]`` to ``post_data[120]``, SI
func      SS      +27.0 ps    hold into a D pin, ``dec_corr_uncorr[10]`` to ``capture_uncorr[10]``
func      FF      +7.4 ps     hold, ``tx_data[12]`` to ``u_regenerator.u_egress_bip.fold[12]``, D
shift     SS      +502.5 ps   setup, ``core_rst_n`` to ``u_core_reset_sync.stage[0]``
shift     SS      +21.2 ps    hold, ``scan_in[4]`` to ``post_data[120]``, SI
shift     FF      +651.3 ps   setup, ``core_rst_n`` to ``u_core_reset_sync.stage[0]``
shift     FF      +7.3 ps     hold, ``snap_tti[37]`` to ``u_ahb_regs.tti_accepted[37]``, D
========  ======  ==========  =========================================================================

The capture mode has the same figures as the shift mode in sign-off and was
not run through the script.

Checks
======

The power-grid and placed databases (``2_4_pdn.odb``, ``3_place.odb``) have
the same bytes as run candidate-04's, and the LEF of the views the same
text, so pins, macros and supply straps are those of release 1.1.

Every own check passed on ``7_eco`` and failed on its bad input, and the
hand-off SDC read back within 0.01 ps of sign-off in all nine sessions.
``runs/signoff.csv`` is the file that this sign-off wrote, committed as
b34e3fb. ``signoff run signoff/ohp.toml --release -j 8`` on the same build
at that commit took 10 min and ended in::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS ohp: 30 passed; not applicable: antenna, rebuilt, levels, faults

What this run does not cover
============================

The macros have a typical view only, so their paths, power and IR drop are
estimates. The DRC deck ran on 48 of the die's 238 windows, and two mutants
survive (runs/bench-01.rst).
