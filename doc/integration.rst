==============================
Dietikon-OHP Integration Notes
==============================

1 Clocks
========

The block takes three clocks and generates none.

============  =========  =============================================
Clock         Frequency  Source and use
============  =========  =============================================
``core_clk``  1.125 GHz  chip PLL, shared with the gearbox, decoder,
                         encoder and companion
``hclk``      250 MHz    fabric clock, asynchronous to core_clk
``scan_clk``  100 MHz    tester, scan shift of both domains
============  =========  =============================================

The core_clk insertion delay inside the block is at most 350 ps, scheduled
offsets included, and the block's timing model reports it. The chip clock
tree must bring core_clk to the registers of the gearbox, decoder, encoder
and companion at the block's mean insertion delay, because the port budgets
of the Dietikon-OHP Interface, section 1 are counted from that arrival.

2 Resets
========

Both resets are active low and need their clock running.

* ``core_rst_n`` may be asserted and released at any time, and must stay low
  for the minimum given in the Dietikon-OHP Specification, section 8.5.
* ``hresetn`` must be asserted and released on an hclk edge within the
  AHB-Lite input budget, as AMBA does, and must stay low for the minimum in
  the same section.

At power-up both resets are asserted with both clocks running and can be
released in either order. Each can also be applied alone. After a core reset
the block copies the fabric's shadow registers by itself. After a fabric
reset the shadow registers hold their reset values while the core keeps its
configuration, so software must rewrite them and commit. What the ports do
during each reset is given in the Interface, section 7.

3 Neighbours
============

Each neighbour must keep the contract of the Interface:

* Gearbox (section 2): one word a cycle at most, any bit offset, and
  ``rx_valid`` kept at the nominal line rate during loss of signal.
* Decoder (sections 3.1 to 3.3): corrections in ascending word order, one a
  cycle at most, at most 64 a half, and the last correction and done of a row
  within the deadline at the pins, each with the tag of its row. The 580 ps
  budgets give the decoder's syndrome and error-value stages 65% of the
  cycle at the boundary.
* Encoder (section 4): a word taken in every valid cycle, parity into words
  239 to 254, scrambling, and words with ``tx_ais`` high sent unchanged.
* Companion (section 5): BEI, BIAE and BDI from the other direction, with
  ``cmp_valid_in``, and the block's values in return once a frame.
* Fabric (section 6): AHB-Lite with wait states on COMMIT and SNAPSHOT, and
  an ERROR response when the core is in reset.

The block drops and counts a decoder's errors as the Interface, section 3.4
lists, and keeps running.

4 Pin sides
===========

Each interface sits on the edge that faces its neighbour, with its pins in
the order of its bus, lowest bit first. The counts below add up to 568
signal pins.

=====  =====  ============================================================  ====
Edge   Layer  Interfaces                                                    Pins
=====  =====  ============================================================  ====
West   M4     gearbox ingress (``rx_*``)                                     129
North  M5     decoder raw row (``dec_raw_*``) and corrections                183
              (``dec_corr_*``)
East   M4     encoder egress (``tx_*``)                                      132
South  M5     companion (``cmp_*``, 14), AHB-Lite and ``irq`` (88), clocks   124
              and ``core_rst_n`` (4), scan (18)
=====  =====  ============================================================  ====

On the north edge the raw row leaves above the aligner and the west
row-buffer pairs, and the corrections enter above the queue macros. On the
south edge AHB-Lite takes the west half, the clocks and ``core_rst_n`` take
the middle 4 um, and scan and the companion take the east half.

5 Scan
======

The block is full scan with eight chains, seven on core_clk (``scan_in[0]``
to ``scan_in[6]``) and one on hclk (``scan_in[7]``), each ending on the
``scan_out`` bit of the same number. The modes are set by two static pins.

==========  ==============  ============  =======================================
Mode        ``scan_mode``   ``scan_en``   Clocks
==========  ==============  ============  =======================================
Functional  0               0             ``core_clk`` and ``hclk``
Shift       1               1             ``scan_clk`` for both domains, every
                                          clock gate open
Capture     1               0             ``scan_clk`` for both domains
==========  ==============  ============  =======================================

Only the functional and shift modes are timed, with the port budgets of the
Interface, section 1. Capture runs both domains on ``scan_clk`` and the paths
between the domains are not timed in it, so the pattern generator must mask
the first flops of the synchronizers. The chain lengths are given in the
Specification, section 12, and the chain order is that of the stitched
netlist.

6 Power
=======

VDD and VSS are the block's M7 straps, where the chip grid on M8 and M9
lands. The block routes signals on M1 to M7 only, so the chip may route over
it on M8 and above. The macros take the same supply. The block's static drop
is at most 21 mV (3% of 0.7 V) measured from its M7 pins, and the drop of the
chip grid adds to it, so the chip must budget its own share.

7 Views
=======

``make views`` builds the hand-off views from the layout that the ECO stage
leaves (``7_eco``), each corner's timing view in an OpenROAD session of its
own, since with several corners loaded a view takes the slow corner's
clock-to-output.

===========  ================================================================
View         Contents
===========  ================================================================
GDS          layout of the block on the ASAP7 layers. The kit has no layout
             for the fakeram macros, so they appear as named references only
LEF          abstract with the outline, pins, M1 to M7 obstructions and the
             M7 supply straps
Liberty      timing models at SS, TT and FF in the functional mode, written
             from an SDC without ``set_driving_cell``; estimates where a path
             touches a macro, because the macros have a typical view only
Netlist      Verilog of the routed block with scan chains and clock tree
SPEF         parasitics of the routed block; the kit has one set of
             extraction rules, so the corners share one extraction
SDC          constraints of the functional mode and of the shift mode
===========  ================================================================

The SDC files place each port budget at the block's mean clock arrival
through ``at_mean_arrival``, which they take from the ``signoff`` command's
helper ``/opt/signoff/sdc.tcl``. A chip flow without that helper must put
the clock latency that the timing views give in place of those lines.

8 Integrator's tasks
====================

The integrator must:

#. Place the block with each edge toward its neighbour (section 4) and the
   decoder and encoder within reach of their 580 ps and 400 ps budgets, with
   no more output load than the Interface, section 1 assumes.
#. Balance the core_clk arrival at the neighbours to the block's mean
   insertion delay (section 1).
#. Drive ``scan_mode`` and ``scan_en`` low in the functional mode.
#. Hold each reset for its minimum length with its clock running, and release
   ``hresetn`` on an hclk edge.
#. Keep ``rx_valid`` at the nominal line rate during loss of signal.
#. Land the chip grid on the M7 straps over the whole block and keep the
   chip's share of the IR drop apart from the block's 21 mV.
#. Commit the configuration after a fabric reset, and treat an ERROR on
   COMMIT or SNAPSHOT as a core reset in progress.
