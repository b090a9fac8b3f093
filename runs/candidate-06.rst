==============================================================
Run candidate-06: release 1.3, hunt after OOF
==============================================================

Run candidate-06 lays out release 1.3 from an empty build folder in a fresh
clone. Synthesis and placement ran at commit c7599f7, which masks the hunt
in the first cycle of OOF (Specification, section 16). The tree stage and
everything after it ran at commit 7f90eab, and the ECO rounds at commit
a2709ef. Neither commit changes anything that placement reads. The
sign-off (``make -o build/ohp/7_eco.odb signoff SIGNOFF_ARGS=--record
VIEWS_RUN=candidate-06``) ran at commit a2709ef and ended in::

  SIGNOFF PASS ohp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Starts that failed
==================

The run was started three times from the placed database, each time from
the tree stage on, since each fix changed nothing that placement reads.

1. Commit c7599f7, the tree stage of release 1.2. The settling rounds
   never held the flops' mean: a chain hung at its cluster drew a trunk out
   to it, and the mean moved by 46 ps in the last round, which hung every
   offset against the mean before it. The macro offsets ended 32.2 ps off
   their targets at the tree stage::

     Offset port_core_clk u_corr_queue.capture_uncorr\[0\]$_DFF_P_/CLK     target  359.1 ps, off by  48.8 ps

   The run was stopped in global routing.
2. Commit 820e032 placed each chain's first buffer at its tree net's
   driver. The mean held at 292.7 ps and the offsets lay within 9.3 ps at
   the tree stage. Routed, the single-stage chains that drove up to 72 um of
   wire into a macro's clock pin came up to 30.2 ps off, and one BUFx2 gave
   four flops 85 ps of clock slew at TT. Sign-off failed ``clocks``::

     fail slew/func/TT: 84.991 ps (at most 60), u_corr_queue.capture_uncorr[0]$_DFF_P_/CLK; 4 of 8578 pins over
     FAIL  offset rowbuf_read -50.0 ps on 8 pins, worst off by -30.2 ps at u_row_buffer.g_slot[1].u_ram_hi.u_macro/clk (limit 15)

3. Commit 7f90eab gives a chain from a tree net more than 20 um away two
   stages at least, and commit abd7913 trims the chains on the extracted
   wires in each ECO round. The first ECO route stopped on a resized FIRM
   stage that the legalizer had not moved (DPL-0033), which commit a2709ef
   mends. That start is this run.

Offsets
=======

On the final start the tree stage held the flops' mean at 293.0 ps at the
SS estimate through its settling rounds, and left the macro offsets within
10.3 ps. The ECO rounds resized four chains in round 1 and two in round 2,
and round 3 left them as they were, for example::

  ECO: offset offset_rowbuf_read_7       BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_L BUFx3_ASAP7_75t_L, -24.2 ps to -0.1 ps off target, flop slew 0.0 to 0.0 ps

The round 1 trim of that chain had predicted -7.7 ps, and the route of
round 1 left it at -24.2 ps, so a trim is judged again on the next round's
extraction. The own check on ``7_eco``::

  PASS  offset rowbuf_read -50.0 ps on 8 pins, worst off by -8.6 ps at u_row_buffer.g_slot[2].u_ram_hi.u_macro/clk (limit 15)
  PASS  offset queue_read -50.0 ps on 2 pins, worst off by -7.2 ps at u_corr_queue.u_queue_hi.u_macro/clk (limit 15)

The tree stage found 469 core_clk port registers, whose worst lay 42.3 ps
after their mean at the SS estimate, and hung 12 of them. Sign-off read
27.5 ps at SS, 23.7 ps at TT and 23.4 ps at FF, against 44.4 ps.

Time
====

Synthesis and placement took 7 min. On the final start the tree stage took
6 min, global and detailed routing with fill and extraction 27 min, and the
ECO 1 h 23 min: three routed rounds, and a fourth whose repair would still
add two hold buffers in the capture mode, so the third round's route stands.
The sign-off with the views, own checks and read-back took 12 min.

Figures
=======

The figures of the sign-off are given below beside those of run
candidate-05.

=====================================  ==========================  ==========================
Figure                                 candidate-05                candidate-06
=====================================  ==========================  ==========================
func setup at SS, TT, FF               +66.8, +126.2, +162.2 ps    +68.9, +132.9, +165.5 ps
func hold at SS, TT, FF                +26.1, +14.6, +7.4 ps       +20.4, +14.4, +6.8 ps
shift and capture setup                +502.5, +601.1, +651.3 ps   +516.2, +610.5, +660.1 ps
shift and capture hold                 +21.2, +14.6, +7.3 ps       +18.9, +13.9, +6.0 ps
Port-register skew, core_clk           20.2, 20.4, 20.7 ps         27.5, 23.7, 23.4 ps
core_clk insertion, skew (own check)   341.3 ps, 69.3 ps           335.2 ps, 66.5 ps
hclk skew                              21.2 ps                     19.0 ps
Offsets, worst error at SS             9.0 ps                      8.6 ps
Hold buffers                           2,426, 2.73%                2,762, 3.10%
Synthesized cells                      35,758                      35,789
Placed cells, cell area                41,839, 6,469.6 um2         42,304, 6,505.7 um2
Utilization, routed                    61.2%                       61.4%
Wire length, vias                      334.3 mm, 424,352           341.4 mm, 429,034
Static IR drop, VDD and VSS            0.90%, 0.83%                1.42%, 1.31%
Power at TT on the workload            81.46 mW                    81.78 mW
Clock slew at TT                       39.4 ps                     39.6 ps
Scan chains                            1,106 to 1,107 and 969      1,106 to 1,107 and 969
=====================================  ==========================  ==========================

The worst VDD drop sits at ``offset_port_core_clk_11_1`` (9.97 mV), one of
the chains' first buffers beside the tree buffers at (126.1, 94.2) um.

Hold buffers by class
=====================

``scripts/hold_classes.tcl`` on ``7_eco`` gives the classes below.

======================================  ============  ============  ==========
Class                                   candidate-05  candidate-06  Share
======================================  ============  ============  ==========
Scan shift, Q to SI or ``scan_out``     358           426           0.48%
D pins on scan_clk, core_clk/hclk pair  976           1,059         1.19%
From an input port                      858           858           0.96%
Functional, core_clk                    234           419           0.47%
Total                                   2,426         2,762         3.10%
======================================  ============  ============  ==========

The total is over the 3.0% aimed at and far under the 8% required. Why the
functional class nearly doubled was not traced.

Worst paths
===========

The sign-off report gives the worst paths below.

========  ======  ==========  =========================================================================
Mode      Corner  Slack       Path
========  ======  ==========  =========================================================================
func      SS      +68.9 ps    setup, ``capture_queue[1]`` to the queue macro's ``we_in``
func      FF      +165.5 ps   setup, ``dec_raw_valid`` register to its output
func      SS      +20.4 ps    hold, ``capture_uncorr[3]`` to ``capture_uncorr[11]``, SI
func      FF      +6.8 ps     hold, ``snap_tti[100]`` to ``snap_tti[68]``, SI
shift     SS      +516.2 ps   setup, ``core_rst_n`` to ``u_core_reset_sync.stage[0]``
shift     SS      +18.9 ps    hold, ``dec_corr_uncorr[13]`` to ``capture_uncorr[13]``, D
shift     FF      +6.0 ps     hold, ``snap_counters[86]`` to ``u_ahb_regs.counts[86]``, D
========  ======  ==========  =========================================================================

The capture mode has the same figures as the shift mode.

Checks
======

The LEF of the views has the same text as run candidate-05's, so pins,
macros and supply straps are those of release 1.1. Every own check passed
on ``7_eco`` and failed on its bad input.

The views read-back failed at first. ``make -o build/ohp/7_eco.odb
signoff`` had taken the views of the second start as up to date, so the
hand-off SDC counted the port delays from other reference registers than
sign-off::

  FAIL  func SS: core_clk counts from snap_tti[10]$_DFF_P_/CLK, sign-off from u_section_monitor.u_count_bip_before.high[3]$_SDFFE_PP0N_/CLK
  FAIL  func SS setup: read-back 66.553 ps, sign-off 68.873 ps

``make -o build/ohp/7_eco.odb views VIEWS_RUN=candidate-06`` on the
signed-off ``7_eco`` wrote them again in 2 min 40 s, and ``make views-readback``
then ended in::

  PASS  read-back of 9 sessions within 0.01 ps of sign-off and 0.01 ps port by port, reference registers as sign-off's

The ``signoff`` target now stops unless the views' GDS equals ``7_eco.gds``.
On the stale views it would have stopped, since their GDS differs from the
signed-off one (``cmp`` exit status 1, 0 on the views written again).

``runs/signoff.csv`` is the file that this sign-off wrote, committed as
f9d863b. ``signoff run signoff/ohp.toml --release -j 8`` on the same build
at that commit took 10 min and ended in::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS ohp: 30 passed; not applicable: antenna, rebuilt, levels, faults

What this run does not cover
============================

The macros have a typical view only, so their paths, power and IR drop are
estimates. The DRC deck ran on 48 of the die's 238 windows, and two mutants
survive (runs/bench-01.rst). The ECO stopped with a fourth round that would
still add two capture-mode hold buffers.
