==========================================
Run signoff-02: sign-off of the ECO layout
==========================================

Run signoff-02 is ``make signoff SIGNOFF_ARGS=--record`` at commit d2cdaef
on the eco-02 layout (``7_eco.odb`` and ``7_eco.gds``). Every stage of that
layout was built in one build folder that started empty, from synthesis
(runs cts-03, droute-02 and eco-02); the flow files it read are those of
commit 9a8a92b. The target wrote the hand-off views at SS, TT and FF, ran
``signoff run signoff/ohp.toml -j 8 --record`` and, beside it, the own
checks and the own checks on their bad inputs. It took 22 min 60 s of wall
time. Verdict: ``SIGNOFF FAIL``, 26 groups passed; rtl, frozen and slack
failed.

Failed items
============

The tool's own lines::

  fail hold/shift/FF: -0.00107 ns (at least 0), dec_corr_done to
       u_corr_queue.capture_done$_SDFF_PP0_/D; 5 of 17835 endpoints miss, by 0.003012 ns in all
  fail logic: 3 changes: scan_out[0] (its cell or an input differs),
       u_corr_queue.u_queue_hi.u_macro (its cell or an input differs),
       u_corr_queue.u_queue_lo.u_macro (its cell or an input differs)
  fail pending/registers: nothing fails under the pending row ohp:rtl:registers: remove the row

Diagnosis
=========

Hold in the shift mode at FF
  The five endpoints are core flops fed from input ports. Sign-off counts
  the ports' budgets from a register of the tree, here
  ``post_data[12]`` at 177.8 ps, and the capture flop sits on a late leaf
  at 223.2 ps. The ECO's shift session had left +4.1 ps at FF by its own
  estimate, 0.9 ps short of its margin, and the full reroute took another
  5 ps. The miss is listed in ``signoff/pending``. The fix is one more
  repair round on ``7_eco`` with a margin that covers the reroute, which
  needs the ECO's routing again (about an hour), and was not started in
  this pass.

frozen: scan_out[0] and the queue macros
  The netlist written from the start layout (``6_final.odb``) joins the tie
  net that synthesis named after ``scan_out[0]`` to that port, and the ECO
  renames the net (runs signoff-01 and eco-02). The connections are the same
  in both databases, and equiv and rtl prove the ECO's netlist. The three
  names are listed under ``frozen.except`` with that reason;
  ``signoff run --only frozen`` then passed 4 of 4 items (commit f517347).

rtl: the pending row
  With the state machine of ``ohp_ahb_regs`` kept as written (run cts-03),
  the registers item passes, so the row ``ohp:rtl:registers`` was removed.

Figures of this run
===================

Worst slack per mode and corner, with parasitics extracted from the layout
and 5% OCV (TNS is 0 wherever the slack is positive):

=============  ==========  ==========  ==========
Figure         SS          TT          FF
=============  ==========  ==========  ==========
func setup     +48.4 ps    +146.7 ps   +183.3 ps
func hold      +17.8 ps    +8.4 ps     +2.8 ps
shift setup    +514.6 ps   +609.6 ps   +660.3 ps
shift hold     +15.3 ps    +5.1 ps     -1.1 ps (TNS -3.0 ps)
=============  ==========  ==========  ==========

The other groups' figures:

=====================================  =========================================
Figure                                 signoff-02
=====================================  =========================================
DRC of the GDS                         0 violations, 258 rules on 48 of 238 windows
LVS                                    0 opens of 41,547 nets, 0 shorts
Static IR drop                         1.21% VDD, 1.19% VSS (limit 3%)
Power at TT on the workload            81.2 mW, of which macros 64.0 mW
Clock slew                             47.0 ps (limit 60 ps)
Port-register skew, core_clk           22.3 ps at FF (limit 44.4 ps)
Coverage                               99.5% lines, 98.5% branches
Mutants                                29 of 30, 19 of 20
Gate-level simulation                  24 of 24 items
Cells                                  33,021, buffers and ties aside
=====================================  =========================================

The own checks on ``7_eco.odb`` with its SPEF at SS all passed: core_clk
insertion 304.1 ps with offsets (limit 350), skew 43.1 ps among 6,632 flops
without an offset and hclk skew 22.2 ps among 1,936 (limit 80), the
schedule's offsets within 12.4 ps (rowbuf_read) and 5.8 ps (queue_read)
(limit 15), 4,467 hold buffers with 5.13% of the cell area (under 8%), SLVT
1,424 of 41,405 cells or 3.4% (at most 35%), die 169.83 x 131.76 um at an
aspect of 1.289, starting utilization 54.0%, the scan shift simulation of
all eight chains with no error, and the four-state reset simulation. Each
failed on its bad input as it must: the wrong schedule, the SLVT copy,
chain 3 cut (635 errors) and the run without core reset (400 unknown
samples).

The macros' 64.0 mW is what their typical-only Liberty gives at the
workload's activity, twice the 32 mW that the Dietikon-OHP Specification,
section 11 budgets for them. Paths that touch the macros, their power and
the IR drop rest on that typical view and are estimates.
