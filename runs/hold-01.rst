================================================
Run hold-01: hold buffers of signoff-03 by class
================================================

Run hold-01 sorts the 5,679 hold buffers of the signoff-03 layout by the
path that needs them (``scripts/hold_classes.tcl`` at commit 9cd77d4 on
``7_eco.odb`` and its SPEF). For each chain of hold buffers the script takes
the worst hold path through the chain's last output at FF, once in the
functional mode and once in the shift mode, each in an OpenROAD session of
its own with ``scan_en`` left free as in the repair sessions. A buffer
belongs to the mode with the smaller slack, and then to a class by its
endpoint and start point. The script fails on a database without hold
buffers (``3_place.odb``) and on a missing SPEF.

Classes
=======

The buffers by class are given below. The cell area is 6,437.9 um2, and
every hold buffer is a ``BUFx2_ASAP7_75t_L``.

======================================  =======  =========  =========
Class                                   Buffers  Area       Share
======================================  =======  =========  =========
Scan shift, Q to SI or ``scan_out``     2,696    196.5 um2  3.05%
D pins on scan_clk, core_clk/hclk pair  1,560    113.7 um2  1.77%
From an input port                      947      69.0 um2   1.07%
Functional, core_clk                    476      34.7 um2   0.54%
Functional, hclk                        0        0          0
Macro inputs                            0        0          0
Total                                   5,679    414.0 um2  6.43%
======================================  =======  =========  =========

By stage, the clock tree stage inserted 2,817, the global route stage 188,
the ECO's functional session 957 and its shift session 1,717.

Scan shift paths
================

All 8,560 flop-to-flop links of the chains were timed in the shift mode at
FF. The result by the clock path that the two flops share is given below.

=========================================  ======  ==================  ============  ==================
Link                                       Links   Links with buffers  Hold buffers  Slack without
=========================================  ======  ==================  ============  ==================
Same clock leaf                            3,521   0                   0             12.1 ps min
Same clock gate, other leaf                2,350   248                 262           6.4 ps min
Different clock gates, or gate and root    2,689   1,918               2,476         6.3 ps min
=========================================  ======  ==================  ============  ==================

The buffered links are no longer than the others (median distance 1.6 um
against 1.4 um). Where two flops hang on one leaf, common path pessimism
removal takes the derate off nearly all of their clock path. Where the
clock paths split above the clock gates, the 5% derate on about 100 ps of
separate tree and the difference between gates leave a deficit of 4 to
6 ps. ``flow/scan_stitch.tcl`` stitches by location in 2.7 um rows before
the tree is built, so a chain steps between banks of different gates that
synthesis interleaved bit for bit. The worst pairs are the capture, accept
and snapshot gates of ``u_section_monitor``, with 76 to 157 buffered links
between each pair. Ordering each chain by clock gate, and by location
within a gate, would leave about one such link a boundary and save an
estimated 2,400 to 2,700 buffers (2.8 to 3.1% of the cell area). The
estimate comes from the slack figures, not from a rebuilt layout.

Paths between the two trees
===========================

Under ``scan_clk`` the registers of the hclk tree are clocked about 15 ps
before those of the core_clk tree at FF (early arrivals, mean 167.1 ps
against 181.8 ps). A path from an hclk register into a core_clk register is
a crossing without a hold check in the functional mode and a plain path of
``scan_clk`` in the shift and capture modes, where it misses hold by the
difference. Delaying the hclk tree by about 15 ps behind its clock mux would
remove most of this class. The functional mode does not feel it, since its
crossings are bounded with ``-ignore_clock_latency`` and the hclk port
budgets follow the tree's mean arrival.

Input ports
===========

The ``rx_data`` inputs have a minimum input delay of 0 from the mean
arrival, and their capture flops in ``u_frame_align`` are clocked about
30 ps after that mean, so each needs 5 to 6 buffers (about 49 ps).

Not done
========

Neither fix was applied: both change the stages before routing, and the
release run had already started from them. They are listed as open in the
README.
