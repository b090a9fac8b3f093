===========================================
Run signoff-03: sign-off from a clean clone
===========================================

Run signoff-03 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone
of commit 52e6b55, with a build folder that started empty. It built every
stage from synthesis to the hand-off views and ran the whole ``signoff``
command with the own checks beside it. Before the sign-off stage began, the
clone was moved on to commit df7af9e, which removes the pending row for the
shift-mode hold and adds the eco-03 record. No flow file, constraint, RTL
or bench differs between the two commits. The run took 3 h 26 min 38 s of
wall time (25 h 16 min of CPU, 19.0 GB at its peak) and ended with exit
status 0::

  SIGNOFF PASS ohp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on ``7_eco`` and failed on its bad input.

``signoff run signoff/ohp.toml --release -j 8`` on the same build folder at
commit c289900, with the figures that this run recorded in
``runs/signoff.csv``, ended in ``SIGNOFF PASS`` with 30 groups passed; its
record group compared 16 of 16 figures.

Stages
======

The wall time of each stage is given below. Detailed routing ran beside the
eco-03 route on the same 15 cores for most of its time.

======================================  ============
Stages                                  Wall time
======================================  ============
Synthesis to scan replacement           2 min
Global placement, stitch, detailed      10 min
Clock trees                             6 min
Global route                            12 min
Detailed route (twelve threads)         1 h 16 min
Fill, extraction, GDS                   2 min
ECO repair, both modes                  9 min
ECO full route (twelve threads)         1 h 6 min
Views at SS, TT and FF                  2 min
Sign-off and own checks                 21 min
======================================  ============

The reports of synthesis, placement, the clock trees and the route of
``6_final`` are byte-identical to those of the stage-by-stage build of
runs cts-03 and droute-02, and the ECO stage wrote the same netlist and
DEF as run eco-03. The flow repeats exactly at its pinned thread counts.

Figures
=======

Worst slack per mode and corner, with parasitics extracted from the layout
and 5% OCV, is given below. TNS is 0 everywhere.

=============  ==========  ==========  ==========
Figure         SS          TT          FF
=============  ==========  ==========  ==========
func setup     +56.2 ps    +140.0 ps   +173.7 ps
func hold      +22.7 ps    +13.5 ps    +5.7 ps
shift setup    +513.7 ps   +609.0 ps   +660.1 ps
shift hold     +22.7 ps    +12.3 ps    +1.8 ps
=============  ==========  ==========  ==========

The other groups' figures follow.

=====================================  ============================================
Figure                                 signoff-03
=====================================  ============================================
DRC of the GDS                         0 violations, 258 rules on 48 of 238 windows
LVS                                    0 opens of 42,759 nets, 0 shorts
Router                                 0 violations, 313,891 um, 417,609 vias
Static IR drop                         1.26% VDD, 1.19% VSS (limit 3%)
Power at TT on the workload            81.3 mW, of which macros 64.0 mW
Clock slew                             48.8 ps at TT (limit 60 ps)
Port-register skew, core_clk           22.1 ps at FF (limit 44.4 ps)
Coverage                               99.5% lines, 98.5% branches
Mutants                                29 of 30, 19 of 20 in control
Gate-level simulation                  24 of 24
Placed cells, cell area                42,618, 6,437.9 um2 (61.1% of the core)
=====================================  ============================================

The own checks on ``7_eco`` gave the figures below.

=====================================  ============================================
Own check                              signoff-03
=====================================  ============================================
core_clk insertion, offsets included   302.8 ps (limit 350 ps)
core_clk skew, flops without offset    42.8 ps (limit 80 ps)
hclk skew                              22.4 ps (limit 80 ps)
Skew schedule offsets                  rowbuf_read 12.7 ps, queue_read 5.9 ps off (limit 15 ps)
Hold buffers                           5,679, 6.43% of cell area (limit under 8%)
SLVT cells                             1,424 of 42,617, 3.3% (limit 35%)
Scan shift simulation                  8 chains, no error
Four-state reset simulation            no unknown control output
=====================================  ============================================

What this run does not cover
============================

The macros have a typical view only, so their paths, power and IR drop are
estimates. The DRC deck ran on 48 of the die's 238 windows. The shift-mode
hold at FF passes by 1.8 ps, with three endpoints under 2 ps, all from input
ports.
