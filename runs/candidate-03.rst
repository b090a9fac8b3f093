=====================================================================
Run candidate-03: the TTI bank offsets from a clean clone, 0de6c95
=====================================================================

Run candidate-03 is ``make signoff SIGNOFF_ARGS=--record
VIEWS_RUN=release-1.1`` in a fresh clone of commit 0de6c95 with a build
folder that started empty, beside run candidate-02. It carries the
``tti_accept`` (+25 ps) and ``tti_capture`` (+30 ps) groups of the skew
schedule (run cts-05). A first start at 19fe9ae was stopped during global
placement once trial B of run cts-05 showed the banks 12 ps short of their
targets, and the run was started again from an empty build folder at
0de6c95.

Round 2 of the ECO inserted two buffers on one net (a slew repair), so the
round had to be routed. The run was stopped 21 minutes into that route,
4 h 13 min after its start, to leave the machine to the landing checks, so
it has no sign-off result. The figures below
are from its stages up to the first ECO round.

Tree stage
==========

The banks were moved once the macros hung on the tree, as in trial C::

  Bank offset tti_accept   u_section_monitor.u_tti.u_accept_gate.u_icg    512 flops, target  334.1 ps,  286.7 before,  334.1 after (3 stages, last BUFx2_ASAP7_75t_SL)
  Bank offset tti_capture  u_section_monitor.u_tti.u_capture_gate.u_icg   512 flops, target  339.1 ps,  306.6 before,  337.5 after (2 stages, last BUFx2_ASAP7_75t_SL)

The stitch gave the same eight chains as candidate-01 and candidate-02
(``3_scan_chains.rpt`` equal line for line).

Hold buffers
============

Counted as the instances named ``hold*`` in each stage's database:

==========================  ============  ============
Database                    candidate-02  candidate-03
==========================  ============  ============
Tree stage, ``4_1_cts``     1,722         1,238
Global route, ``5_1_grt``   1,931         1,292
ECO round 1, ``7_1_route``  3,027         2,355
==========================  ============  ============

At ``7_1_route`` the 2,355 buffers take 171.7 um2. Against candidate-02's
cell area of 6,495.4 um2 less the 49.0 um2 of the 672 buffers that are not
there, that is about 2.7%; the project's own count on a final database was
not made, since the run has none.

Clock tree on the routed layout
===============================

``scripts/check_clock_tree.tcl`` on ``7_1_route.odb`` with its SPEF gave
the lines below. Later rounds add no clock cell, but their routing can move
clock wires, so the final layout may differ by a few ps::

  PASS  core_clk insertion delay 336.9 ps at u_section_monitor.u_tti.capture[185]$_DFFE_PP_/CLK, offsets included (limit 350)
  PASS  core_clk skew 61.2 ps among 5608 flops without an offset, 257.5 at u_section_monitor.u_count_corrected.low[7]$_SDFFE_PP0N_/CLK to 318.7 at lane_wdata[81]$_DFFE_PP_/CLK (limit 80)
  PASS  hclk skew 24.2 ps among 1936 flops without an offset, 251.2 at u_ahb_regs.counts[172]$_SDFF_PP0_/CLK to 275.4 at u_ahb_regs.u_status_sync.first_stage[1]$_DFF_P_/CLK (limit 80)
  PASS  offset rowbuf_read -50.0 ps on 8 pins, worst off by +7.1 ps at u_row_buffer.g_slot[2].u_ram_hi.u_macro/clk (limit 15)
  PASS  offset queue_read -50.0 ps on 2 pins, worst off by -13.8 ps at u_corr_queue.u_queue_hi.u_macro/clk (limit 15)
  FAIL  offset tti_accept +25.0 ps on 512 pins, worst off by +15.6 ps at u_section_monitor.accepted_tti[129]$_SDFF_PP0_/CLK (limit 15)
  PASS  offset tti_capture +30.0 ps on 512 pins, worst off by +11.7 ps at u_section_monitor.u_tti.capture[185]$_DFFE_PP_/CLK (limit 15)

The accept bank came out later on the routed tree than the tree stage's
placement estimate, by about 11 ps at its mean, and its latest pin is
15.6 ps past its target. The offset check of this run would therefore
fail, so candidate-03 cannot sign release 1.1 off as it stands, whatever
the ``signoff`` command finds. The queue macros' offset moved from
-4.8 ps (candidate-02) to -13.8 ps.

Timing of the ECO sessions
==========================

The round-2 repair sessions, on the round-1 extraction, found setup WNS
+73.3 ps at SS in func (candidate-02's sign-off: +60.1 ps) and hold WNS
+7.7 ps at FF in func and +7.3 ps in shift and capture.

Next
====

The chains behind the gates are chosen on the placement estimate, which
put the accept bank about 11 ps early against the routed tree. The next
step is to judge the bank offsets again after global route, with the
global-route parasitics, and to change the chain there by one stage where
the bank's mean lies more than 5 ps from its target; or to ask for a
target inside the tolerance of the estimate's error, with that error
measured on this run. Either needs another clean run.
