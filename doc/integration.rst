==============================
Dietikon-OHP Integration Notes
==============================

1 Block
=======

``ohp`` is one flat hard block in ASAP7, 169.83 x 131.76 um, with its signal
pins on all four edges and its supply pins on M7. It runs its data path on
``core_clk`` at 1.125 GHz, its AHB-Lite register file on ``hclk`` at
250 MHz, and both domains on ``scan_clk`` in test. The gearbox feeds it from
the west, the RS(255,239) decoder sits to the north, the RS encoder to the
east, and the companion, the fabric, the clocks and the tester reach it from
the south.

Each figure below names the run that produced it. The figures of release
1.3 come from run candidate-06, the full run of release 1.3, whose sign-off
passed. Its synthesis and placement ran at commit c7599f7, its tree stage at
commit 7f90eab, and its ECO rounds and sign-off at commit a2709ef. The
figures were read from its sign-off report, its own checks, its scan shift
simulation and its routed layout.

2 Clocks
========

2.1 Clocks and insertion delay
------------------------------

The block takes three clocks and generates none. The mean arrival of each
clock at the block's registers, measured from the clock pin with extracted
parasitics, is given below (run candidate-06).

============  =========  ==================  =========  =========  =========
Clock         Frequency  Mode                SS         TT         FF
============  =========  ==================  =========  =========  =========
``core_clk``  1.125 GHz  functional          263.7 ps   203.4 ps   170.2 ps
``hclk``      250 MHz    functional          234.7 ps   180.2 ps   149.9 ps
``scan_clk``  100 MHz    shift and capture   307.4 ps   232.6 ps   191.8 ps
============  =========  ==================  =========  =========  =========

The spread of the arrivals at SS is given below (run candidate-06). The macros
of the skew schedule take their clock 50 ps early on purpose, so they fall
outside the spread of the flops.

============  ==========================  ============  =============
Clock         Registers                   Earliest      Latest
============  ==========================  ============  =============
``core_clk``  6,640 flops without offset  268.7 ps      335.2 ps
``hclk``      1,938 flops                 243.7 ps      262.7 ps
============  ==========================  ============  =============

The core_clk insertion delay is at most 350 ps, scheduled offsets included.
The Liberty views carry each clock's insertion delay at their corner as
``min_clock_tree_path`` and ``max_clock_tree_path``.

2.2 Balancing
-------------

Every port budget of section 3 is counted from the block's mean arrival of
the port's clock. The chip clock tree must therefore bring each clock to the
registers on the other side of the boundary at the block's mean arrival of
that clock, at every corner. Those registers are listed below.

============  ===================================================================
Clock         Registers to balance against the block's mean arrival
============  ===================================================================
``core_clk``  gearbox output, decoder and encoder interface, companion sideband
``hclk``      the AHB-Lite master and fabric multiplexer that drive the block
``scan_clk``  the tester's scan ports and the neighbours' scan flops, which shift
              and capture on ``scan_clk`` as well
============  ===================================================================

A difference between the chip's arrival and the block's mean comes out of
the budget of the port on one side and adds to it on the other. The block's
own port registers lie within 27.5 ps of its mean core_clk arrival at SS,
23.7 ps at TT and 23.4 ps at FF, against 44.4 ps allowed (run
candidate-06). ``hclk`` and ``scan_clk`` are asynchronous to ``core_clk``,
and the chip needs no phase relation between them.

3 Port budgets
==============

3.1 Budgets by edge
-------------------

A budget is the delay outside the block, from the mean clock arrival to the
pin for an input and from the pin to the capture at the neighbour for an
output. The minimum external delay is 0 on every port, so hold is checked
against a neighbour that changes its output at the clock edge. The budgets
of the functional mode are listed below by edge.

=====  ======================  ========  ============  ============  =============
Edge   Interface               Clock     Input         Output        Left in block
=====  ======================  ========  ============  ============  =============
West   gearbox ingress         core_clk  360 ps                      504 ps
North  decoder raw row         core_clk                580 ps        284 ps
North  decoder corrections     core_clk  580 ps                      284 ps
East   encoder egress          core_clk                400 ps        464 ps
South  companion               core_clk  450 ps        450 ps        414 ps
South  AHB-Lite and ``irq``    hclk      2.0 ns        2.0 ns        1,880 ps
South  scan, chains 0 to 5     core_clk  100 ps        100 ps        nominal
South  scan, chains 6 and 7    hclk      100 ps        100 ps        nominal
South  ``core_rst_n``          none      asynchronous                888.9 ps
=====  ======================  ========  ============  ============  =============

The share left in the block is the period less the budget and the setup
uncertainty (25 ps on core_clk, 120 ps on hclk). The ports of each
interface are listed in section 4.1. The scan ports carry no data in the
functional mode, and their 100 ps only keeps them timed. ``core_rst_n`` is
bounded to one core_clk period from the pin to its synchronizer.
``scan_mode`` and ``scan_en`` are static and have no budget. ``hresetn``
also enters the core through a synchronizer, and that path is bounded to
2,888.9 ps.

In the shift and capture modes every functional and scan port has a budget
of 2.0 ns each way against ``scan_clk``, a fifth of its period.

3.2 Drive and load
------------------

The budgets hold for the electrical conditions below, which the SDC sets on
every port.

==========  ===========================================================
Port        Assumed
==========  ===========================================================
Inputs      driven by a ``BUFx4_ASAP7_75t_L``, clocks included
Outputs     5 fF of load, an input pin and about 20 um of wire
==========  ===========================================================

A neighbour that drives more weakly or loads more heavily must take the
difference out of its own share of the budget. The timing views are written
without the driving cell, so the chip's own driver is timed into them.

4 Pins
======

4.1 Sides and layers
--------------------

Each interface sits on the edge that faces its neighbour, with its pins in
bus order, lowest bit first. The pins are 0.24 x 0.024 um on M4 at the
west and east edges and 0.024 x 0.24 um on M5 at the north and south edges,
on the 0.048 um track grid. The 568 signal pins are placed as listed below,
with coordinates from the die's lower left corner (layout of run
candidate-06).

=====  =====  ==============================================  ====  ========================
Edge   Layer  Interfaces                                      Pins  Span (um)
=====  =====  ==============================================  ====  ========================
West   M4     ``rx_data[0]`` to ``[127]``, ``rx_valid``        129  y 2.65 to 129.08
North  M5     raw row (``dec_raw_*``)                          141  x 2.41 to 74.94
North  M5     corrections (``dec_corr_*``)                      42  x 75.52 to 97.88
East   M4     ``tx_data[0]`` to ``[127]``, ``tx_valid``,       132  y 2.65 to 129.13
              ``tx_sor``, ``tx_sof``, ``tx_ais``
South  M5     AHB-Lite and ``irq``                              88  x 2.60 to 82.48
South  M5     ``core_rst_n``, ``hclk``, ``core_clk``,            4  x 83.44 to 86.41
              ``scan_clk``
South  M5     scan                                              18  x 88.19 to 131.10
South  M5     companion                                         14  x 133.60 to 166.43
=====  =====  ==============================================  ====  ========================

The raw row leaves above the aligner and the west row-buffer pairs, and the
corrections enter above the queue macros. The clocks enter at the middle of
the south edge. The west, east and south pins are placed from the core
outline, which is fixed. The split of the north edge between the raw row and
the corrections follows the queue macros, whose position the floorplan still
derives from the synthesized area of the units.

4.2 Routing over the block
--------------------------

The block routes signals on M2 to M7 and leaves M8 and M9 to the chip. The
chip may route over the block on M8 and M9 only.

5 Power
=======

5.1 Supply pins and grid
------------------------

VDD and VSS are the block's only supply nets, and the macros use the same
supply. The grid is listed below.

=======  ==========  ==========  ========  ====================================
Layer    Direction   Width (um)  Pitch     Use
=======  ==========  ==========  ========  ====================================
M1, M2   along rows  0.018       row       followpins on every cell row
M5       vertical    0.120       5.40 um   straps, joined to the macros' M4
                                           rails
M6       horizontal  0.288       5.40 um   straps
M7       vertical    0.544       10.80 um  straps and supply pins
=======  ==========  ==========  ========  ====================================

In the layout of run candidate-06 the supply pins are 16 VDD and 16 VSS straps
on M7, each 0.544 um wide and running from y 2.15 to 129.61 um. A VDD strap
and its VSS neighbour stand 1.18 um apart, centre to centre, and each pair
repeats every 10.80 um from x 4.16 um. The chip grid on M8 and M9 must land
on every one of them.

5.2 IR drop
-----------

The block's share of the static drop is 3% of 0.7 V, 21 mV on each rail,
measured from its M7 pins. The drop of the chip grid above M7 adds to it and
is the chip's to budget. The figures below come from the power of the
workload run on the layout of run candidate-06.

========  ===========  =======
Rail      Worst drop   Share
========  ===========  =======
VDD       9.97 mV      1.42%
VSS       9.18 mV      1.31%
========  ===========  =======

The power of run candidate-06 was 81.8 mW, of which the macros drew
63.9 mW, against 81.5 mW and 63.9 mW in run candidate-05 (release 1.2).
These figures rest on the macros' typical Liberty, so they and the drop are
estimates.

6 Modes
=======

The modes are set by two static pins, which the chip must hold at the
values below.

==========  =============  ===========  =========================  ====================  ===================
Mode        ``scan_mode``  ``scan_en``  Clock in both trees        Clock gates           Constraints
==========  =============  ===========  =========================  ====================  ===================
Functional  0              0            ``core_clk``, ``hclk``     follow their enables  ``ohp_func.sdc``
Shift       1              1            ``scan_clk``               held open             ``ohp_shift.sdc``
Capture     1              0            ``scan_clk``               follow their enables  ``ohp_capture.sdc``
==========  =============  ===========  =========================  ====================  ===================

In the functional mode ``core_clk`` and ``hclk`` are asynchronous, and
every path between them is a crossing bounded to 500 ps without a hold
check. In the shift and capture modes one clock drives both trees, so those
paths are ordinary paths of ``scan_clk`` and are timed for setup and hold.
The flops take their scan input in shift and their D input in capture.

Run candidate-06 timed the three modes at SS, TT and FF with extracted
parasitics and 5% OCV. The worst slack of each mode is listed below.

=============  ==========  ==========  ==========
Check          SS          TT          FF
=============  ==========  ==========  ==========
func setup     +68.9 ps    +132.9 ps   +165.5 ps
func hold      +20.4 ps    +14.4 ps    +6.8 ps
shift setup    +516.2 ps   +610.5 ps   +660.1 ps
shift hold     +18.9 ps    +13.9 ps    +6.0 ps
capture setup  +516.2 ps   +610.5 ps   +660.1 ps
capture hold   +18.9 ps    +13.9 ps    +6.0 ps
=============  ==========  ==========  ==========

The worst paths of the shift and capture modes are the same, so their
figures are equal.

7 Scan chains
=============

The block is full scan with 8,578 scan flops (``SDFHx1``) on eight chains,
each ordered by clock-gate bank (Dietikon-OHP Specification, section 12).
Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``, and no chain crosses
between the two clock domains. The chain lengths are listed below (run
candidate-06).

=========  ============  ======
Chain      Domain        Flops
=========  ============  ======
0          ``core_clk``  1,106
1          ``core_clk``  1,107
2          ``core_clk``  1,107
3          ``core_clk``  1,106
4          ``core_clk``  1,107
5          ``core_clk``  1,107
6          ``hclk``      969
7          ``hclk``      969
=========  ============  ======

A shift of 1,107 cycles loads every chain. The chain order is that of the
hand-off netlist. Every chain shifted a pseudo-random pattern without error
in the scan shift simulation of run candidate-06.

8 Resets
========

Both resets are active low and need their clock running. Their minimum
lengths are listed below.

==============  ===========================================  ======================
Reset           Timing at the pin                            Minimum low time
==============  ===========================================  ======================
``core_rst_n``  asynchronous, synchronized by three flops    32 core_clk cycles
                on core_clk                                  (28.4 ns)
``hresetn``     synchronous to hclk, asserted and released   4 hclk cycles (16 ns)
                on an hclk edge within the AHB-Lite budget
==============  ===========================================  ======================

At power-up both resets are asserted with both clocks running, and they can
be released in either order. Each can also be applied alone. After a core
reset the block copies the fabric's shadow registers by itself. After a
fabric reset the shadow registers hold their reset values while the core
keeps its configuration, so software must rewrite them and commit. The
ports during each reset are given in the Dietikon-OHP Interface, section 7.

9 Neighbour contracts
=====================

9.1 Decoder
-----------

The block streams each aligned row on ``dec_raw_*``, and ``dec_raw_valid``
repeats ``rx_valid`` 9 cycles later. The decoder must keep the rules below,
stated at the block's pins (Dietikon-OHP Interface, section 3.3).

* A row's corrections come in ascending word order, at most one a cycle and
  at most 64 for each half of the row (``dec_corr_byte[3]``).
* The last correction of a row and its done arrive within 248 valid words,
  counted on ``dec_raw_valid``, after the row's last word (column 254) left
  ``dec_raw_data``.
* Every correction and done carries the tag that its row had on
  ``dec_raw_tag``, and each row gets exactly one done.

The 580 ps budgets give the decoder's syndrome and error-value stages 65% of
the cycle at the boundary. A decoder that breaks a rule does not stop the
block. Its corrections are dropped or left unapplied and counted as decoder
faults, as the Interface, section 3.4 lists.

9.2 Encoder
-----------

``tx_valid`` repeats ``rx_valid`` 12 cycles later, and the block has no
back-pressure. The encoder must take a word in every valid cycle, compute
the RS(255,239) parity into words 239 to 254 (sent as zeros), scramble the
frame, and send every word with ``tx_ais`` high unchanged, without parity
and without scrambling.

9.3 Other neighbours
--------------------

The gearbox delivers at most one word a cycle at any bit offset and keeps
``rx_valid`` at the nominal line rate during loss of signal. The companion
sends BEI, BIAE and BDI from the other direction with ``cmp_valid_in`` and
takes the block's values once a frame with ``cmp_valid_out``. The fabric
must accept wait states on COMMIT and SNAPSHOT and an ERROR response while
the core is in reset.

10 Views
========

10.1 Corners and contents
-------------------------

``make views`` builds the hand-off views from the layout that the ECO stage
leaves (``7_eco``). Each corner's timing view is written in an OpenROAD
session of its own, since with several corners loaded a view takes the slow
corner's clock-to-output. The corners of the timing views are listed below.

======  ======  ============  ================
Corner  Supply  Temperature   Liberty view
======  ======  ============  ================
SS      0.63 V  100 C         ``ohp_slow.lib``
TT      0.70 V  25 C          ``ohp_typical.lib``
FF      0.77 V  0 C           ``ohp_fast.lib``
======  ======  ============  ================

The timing views model the functional mode. The kit has one set of
extraction rules, so the three corners share one SPEF.

10.2 Estimates
--------------

The two macros of the kit have a Liberty view at the typical corner only.
Timing applies a 10% derate to that view at every corner, late and early.
Every path that starts or ends at a macro is therefore an estimate, and so
are the power and IR-drop figures that include the macros. The kit has no
layout for the macros, so the GDS holds them as named references, and the
chip must merge the macros' own layout before its checks.

10.3 Hand-off constraints
-------------------------

The constraints of ``constraints/`` place each port budget at the block's
mean clock arrival through a helper of the ``signoff`` command, which a chip
flow does not have. The hand-off set therefore carries its own SDC, one a
mode and corner (``ohp_MODE_CORNER.sdc``), written from the routed layout's
session by ``flow/handoff_sdc.tcl``. Every port delay in it is a number
against the clock at the block's pin, the exceptions keep their reasons as
comments, and the driver and load of section 3.2 are stated. ``make
signoff`` reads each file back in a plain OpenSTA session with the hand-off
netlist, SPEF and the kit's Liberty, and compares the worst setup and hold
of each mode and corner with the sign-off run within 0.01 ps. In run
candidate-06 the read-back first failed, since the views beside the
sign-off came from a failed start of the run and counted the clocks from
other reference registers. Written again on the signed-off ``7_eco``, all
nine sessions read back within 0.01 ps of sign-off, with the reference
registers that sign-off used.

The clock-gate cells (``ICGx*``) of the kit's Liberty carry the condition
``when : "(ENA) + (!ENA * SE)"`` on their GCLK arc. With ``scan_en`` held at
1, as in the shift mode, OpenSTA takes that condition as true, drops the
unconditioned arc and passes no rising edge through any clock gate, without
a warning. With the Liberty as issued, 5,734 of the 8,588 register clock
pins on ``scan_clk`` are then left untimed in the shift mode (run
candidate-06). To time the shift mode as sign-off does, read the clock-gate
cells from a copy of the sequential Liberty without that condition on the
GCLK arc, as the read-back does. The functional and capture modes hold
``scan_en`` at 0 and are not affected.

11 Deliverables
===============

``make views`` collects the hand-off set into ``build/ohp/views``. The kinds
of file in the set are listed below.

=====================  ============================================================
Deliverable            Contents
=====================  ============================================================
GDS                    layout of the block on the ASAP7 layers, macros as
                       references
Netlist                Verilog of the routed block with scan chains and clock
                       trees, physical-only cells left out
LEF                    abstract with the outline, pins, M1 to M7 obstructions and
                       the M7 supply straps
SPEF                   parasitics of the routed block
Liberty                timing views at SS, TT and FF (section 10.1)
SDC                    one file a mode and corner, ``ohp_func_slow.sdc`` to
                       ``ohp_capture_fast.sdc``, self-contained (section 10.3)
Skew table             the offsets of the schedule as realized in the routed clock
                       tree, each against its target
Clock table            insertion delay, skew and reference register of each clock,
                       mode and corner
Read-back table        the read-back of section 10.3 against the sign-off run
Summary                the block's sign-off figures
Manifest               the files of the set with their sizes and SHA-256 digests
=====================  ============================================================

The set was generated by run candidate-06, the full run of release 1.3,
which ran every stage from a clean checkout. The views were written again
on its ``7_eco`` after the sign-off, since those beside it came from a failed
start of the run (``runs/candidate-06.rst``). The manifest
(``ohp_manifest.csv``) records commit f9d863b, with no local changes in the
work tree. The manifest lists the files below, with the SHA-256 digest of
each.

===============  ===========================  ==========
Deliverable      File                              Bytes
===============  ===========================  ==========
GDS              ``ohp.gds``                  71,152,468
netlist          ``ohp.v``                     5,441,032
LEF abstract     ``ohp.lef``                      89,171
SPEF             ``ohp.spef``                 69,687,445
Liberty SS       ``ohp_slow.lib``                494,712
Liberty TT       ``ohp_typical.lib``             493,632
Liberty FF       ``ohp_fast.lib``                493,084
SDC capture SS   ``ohp_capture_slow.sdc``          6,026
SDC capture TT   ``ohp_capture_typical.sdc``       6,010
SDC capture FF   ``ohp_capture_fast.sdc``          6,027
SDC func SS      ``ohp_func_slow.sdc``             9,163
SDC func TT      ``ohp_func_typical.sdc``          9,145
SDC func FF      ``ohp_func_fast.sdc``             9,167
SDC shift SS     ``ohp_shift_slow.sdc``            5,886
SDC shift TT     ``ohp_shift_typical.sdc``         5,870
SDC shift FF     ``ohp_shift_fast.sdc``            5,887
skew table       ``ohp_skew_realized.csv``         2,430
clock table      ``ohp_clocks.csv``                1,456
read-back table  ``ohp_readback.csv``              1,440
summary          ``ohp_summary.rst``              11,005
===============  ===========================  ==========

12 Integrator's tasks
=====================

The integrator must:

#. Place the block with each edge toward its neighbour (section 4) and the
   decoder and encoder within reach of their 580 ps and 400 ps budgets, with
   no more output load than section 3.2 assumes.
#. Balance the arrival of each clock at the neighbours' registers to the
   block's mean insertion delay at every corner (section 2.2).
#. Hold ``scan_mode`` and ``scan_en`` low in the functional mode.
#. Hold each reset for its minimum length with its clock running, and release
   ``hresetn`` on an hclk edge.
#. Keep ``rx_valid`` at the nominal line rate during loss of signal.
#. Land the chip grid on every M7 strap and keep the chip's share of the IR
   drop apart from the block's 21 mV.
#. Merge the macros' layout into the GDS before the chip's DRC and LVS.
#. Commit the configuration after a fabric reset, and treat an ERROR on
   COMMIT or SNAPSHOT as a core reset in progress.

13 Release 1.2
==============

Release 1.2 adds TIM_MODE (Interface, section 6.4) and mends four RTL
defects (Dietikon-OHP Specification, section 16), and is laid out by a full
run of the flow, run candidate-05. No port, clock, memory or constraint
changes.

The items below change for chip integration with release 1.2.

=====================  ======================================================================
Item                   Change
=====================  ======================================================================
Register map           CONTROL[5:4] is TIM_MODE. Its reset value 0 compares SAPI and DAPI as
                       release 1.1 did.
Line data              The descrambler removes the keystream of ITU-T G.709, clause 11.2.
                       Release 1.1 removed that of the reciprocal polynomial, so from a
                       standard source every byte after the first 16 keystream bits of
                       ``dec_raw_data`` and ``tx_data`` was wrong. Chip tests that expect
                       release 1.1's output must be regenerated.
Decoder                Corrections and dones are taken from the cycle after a row's word
                       254 is written, so a decoder may answer before the next row starts
                       (section 9.1). The contract is unchanged.
Aligner                A FAS in the next group's first three words after a failed presync is
                       taken, and dLOF and dLOM keep their persistence across a frame that a
                       realignment cuts short.
Scan chains            six core_clk chains of 1,106 or 1,107 flops and two hclk chains of
                       969 (release 1.1: 1,105 or 1,106 and 968), so the test patterns
                       must be generated again. A shift of 1,107 cycles loads every
                       chain.
LEF                    unchanged in outline, pins and supply straps. The 568 signal pins, the
                       ten macros and the 32 M7 straps of run candidate-05 equal those of
                       release 1.1 rebuilt from commit 92af101 to its power grid, one by
                       one (compared in run candidate-04, whose LEF is the same text).
Liberty                regenerated from the new layout.
Netlist, SPEF, GDS     replaced by those of run candidate-05.
SDC                    the hand-off constraints are written again from the new layout; the
                       project's constraints are unchanged.
=====================  ======================================================================
