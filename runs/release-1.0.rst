==================================================
Run release-1.0: release 1.0 from a clean clone
==================================================

Run release-1.0 is ``make signoff SIGNOFF_ARGS=--record
VIEWS_RUN=release-1.0`` in a fresh clone with a build folder that started
empty. It built every stage from synthesis to the hand-off views, ran the
whole ``signoff`` command in the ``func``, ``shift`` and ``capture`` modes
with the own checks beside it, and read the hand-off constraints back. It
ended with exit status 0::

  SIGNOFF PASS ohp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The stages up to ``6_final`` ran at commit 12796a9. The clone was then
moved to commit 85a8336 for the ECO stage, the views and sign-off. Between
the two commits no input of the stages up to ``6_final`` changed (``make``
found ``6_final.odb`` up to date), and the commits in between add the ECO
rounds, the capture mode, the hand-off views and documents.

``signoff run signoff/ohp.toml --release -j 8`` on the same build at commit
5b53c15, which adds the figures that this run wrote to
``runs/signoff.csv``, ended in ``SIGNOFF PASS`` with 30 groups passed; its
record group compared 16 of 16 figures.

Stages
======

The ECO stage was started three times. The first start was stopped after
its repair sessions, before it routed, to add the pin-access check of run
eco-04. The second routed round 1 and stopped in round 2 on RSZ-0074 (run
eco-04). The third ran round 1's repair sessions again, which wrote
byte-identical databases, kept the round-1 route, whose inputs were keyed by
content and unchanged, and ended after round 2 changed nothing. The wall
time of each stage is given below. Detailed routing ran beside an ECO
experiment on the same 15 cores.

======================================  ============
Stages                                  Wall time
======================================  ============
Synthesis to scan replacement           2 min
Global placement, stitch, detailed      9 min
Clock trees                             5 min
Global route                            12 min
Detailed route (twelve threads)         1 h 11 min
Fill, extraction, GDS                   2 min
ECO round 1 repair, three modes         12 min
ECO round 1 route (twelve threads)      50 min
ECO round 2 repair, three modes         13 min
Views, hand-off SDC                     6 min
Sign-off and own checks                 23 min
Read-back of the hand-off SDC           3 min
======================================  ============

From the empty build folder to the end of the read-back took 4 h 4 min of
wall time, the ECO stage's stops and its second round-1 repair included.
The reports of synthesis, placement, the clock trees and the route of
``6_final`` are byte-identical to those of run signoff-03. Its DEF differs
only in net names, since the stitch renames the tie-low net.

Figures
=======

Worst slack per mode and corner, with parasitics extracted from the layout
and 5% OCV, is given below. TNS is 0 everywhere.

===============  ==========  ==========  ==========
Figure           SS          TT          FF
===============  ==========  ==========  ==========
func setup       +54.4 ps    +137.7 ps   +174.3 ps
func hold        +22.6 ps    +13.4 ps    +6.5 ps
shift setup      +521.2 ps   +614.1 ps   +663.9 ps
shift hold       +22.6 ps    +13.4 ps    +6.5 ps
capture setup    +521.2 ps   +614.1 ps   +663.9 ps
capture hold     +22.6 ps    +13.4 ps    +6.5 ps
===============  ==========  ==========  ==========

The other groups' figures follow.

=====================================  ============================================
Figure                                 release-1.0
=====================================  ============================================
DRC of the GDS                         0 violations, 258 rules on 48 of 238 windows
LVS                                    0 opens of 43,088 nets, 0 shorts
Router                                 0 violations, 314,193 um, 418,313 vias
Static IR drop                         1.25% VDD (8.75 mV), 1.19% VSS (8.36 mV), limit 3%
Power at TT on the workload            81.3 mW, with 32 mW of assumed macro power
Clock slew                             47.4 ps at TT (limit 60 ps)
Port-register skew                     core_clk 22.4 ps at FF (limit 44.4 ps), scan_clk 25.6 ps at SS
Coverage                               99.5% lines, 98.5% branches
Mutants                                29 of 30, 19 of 20 in control
Gate-level simulation                  every test from four seeds, synthesized and final
ECO against ``6_final``                3,003 cells added, none moved, resized or removed; 6,801 nets rewired; logic, pins and outline unchanged
Placed cells, cell area                42,947, 6,461.9 um2 (61.2% of the core)
Die                                    169.83 x 131.76 um, 22,377 um2 (goal 22,400)
=====================================  ============================================

The own checks on ``7_eco`` gave the figures below.

=====================================  ============================================
Own check                              release-1.0
=====================================  ============================================
core_clk insertion, offsets included   304.1 ps (limit 350 ps)
core_clk skew, flops without offset    42.8 ps (limit 80 ps)
hclk skew                              22.0 ps (limit 80 ps)
Skew schedule offsets                  rowbuf_read 13.2 ps, queue_read 5.9 ps off (limit 15 ps)
Hold buffers                           6,008, 438.0 um2, 6.78% of cell area (limit under 8%)
SLVT cells                             1,424 of 42,946, 3.3% (limit 35%)
Floorplan                              54.0% starting utilization, aspect 1.289
Scan shift simulation                  8 chains of 947 to 1,936 flops, no error
Four-state reset simulation            no unknown control output
=====================================  ============================================

Each own check failed on its bad input: the wrong skew schedule, the copy
with every cell on SLVT, chain 3 cut in the shift simulation (635 errors of
1,245) and the run without the core reset (400 samples with an unknown
control output).

Hold buffers by class
=====================

``scripts/hold_classes.tcl`` on the ``7_eco`` of this run sorts the hold
buffers as below (run hold-01 gives the method and the causes).

======================================  =======  =========  =========
Class                                   Buffers  Area       Share
======================================  =======  =========  =========
Scan shift, Q to SI or ``scan_out``     2,751    200.5 um2  3.10%
D pins on scan_clk, core_clk/hclk pair  1,771    129.1 um2  2.00%
From an input port                      1,012    73.8 um2   1.14%
Functional, core_clk                    474      34.6 um2   0.53%
Total                                   6,008    438.0 um2  6.78%
======================================  =======  =========  =========

Hand-off views
==============

``make views`` wrote 20 deliverables into ``build/ohp/views``, listed with
their sizes and SHA-256 in ``ohp_manifest.csv``: the GDS, the netlist, the
abstract LEF, the SPEF, the Liberty views at SS, TT and FF, nine
self-contained SDC files (three modes at three corners), the realized skew
schedule, the clock figures, the read-back table and a summary. Each SDC was
read back in a plain OpenSTA session with the hand-off netlist, SPEF and the
kit's Liberty. Every worst setup and hold slack, in every mode and corner,
agreed with sign-off within 0.001 ps (tolerance 0.01 ps), and every port's
slack within 0.002 ps of the layout's session. With the kit's Liberty as
issued, the shift mode leaves 5,731 register clock pins without a clock
edge and reads hold 7.4 ps at FF instead of 6.5 ps (integration notes,
section 10.3).

What this run does not cover
============================

The macros have a typical view only, so their paths, power and IR drop are
estimates. The DRC deck ran on 48 of the die's 238 windows. The fixes of the
two largest hold-buffer classes (run hold-01) are not in this release.
