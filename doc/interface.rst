======================
Dietikon-OHP Interface
======================

1 Ports
=======

Every port of ``ohp`` is listed below by interface. A budget is the external
delay of the port against its clock in the functional mode. In the shift
and capture modes every functional port has a budget of 2.0 ns against
``scan_clk``, because the neighbours shift and capture on ``scan_clk`` too.
The budgets that remain inside the block are derived in the Dietikon-OHP
Specification, section 13.

Every input is timed as driven by a ``BUFx4_ASAP7_75t_L``, and every output
with a load of 5 fF, which is the neighbour's input pin and about 20 um of
wire.

1.1 Clocks, reset and scan
--------------------------

The clocks, the core reset and the scan ports are on the south edge.

==============  ===  =====  ==============  ==========  ==============================================
Port            Dir  Width  Clock           Budget      Meaning
==============  ===  =====  ==============  ==========  ==============================================
``core_clk``    in   1                                  1.125 GHz from the chip PLL
``hclk``        in   1                                  250 MHz fabric clock, asynchronous to core_clk
``scan_clk``    in   1                                  100 MHz, scan shift and capture
``core_rst_n``  in   1      none            async       core reset, active low
``scan_mode``   in   1                      static      selects ``scan_clk`` for both domains
``scan_en``     in   1                      static      shifts the chains and opens every clock gate
``scan_in``     in   8      core_clk, hclk  in 100 ps   chains 0 to 5 on core_clk, 6 and 7 on hclk
``scan_out``    out  8      core_clk, hclk  out 100 ps  chain outputs, tied low in the RTL
==============  ===  =====  ==============  ==========  ==============================================

The two static pins set the mode as listed below.

==========  =============  ===========
Mode        ``scan_mode``  ``scan_en``
==========  =============  ===========
Functional  0              0
Shift       1              1
Capture     1              0
==========  =============  ===========

In the functional mode each scan port is timed against the clock of its
chain. In the shift and capture modes every scan port has a budget of 2.0 ns
against ``scan_clk``, a fifth of its period.

1.2 Gearbox ingress
-------------------

The gearbox ingress is on the west edge.

============  ===  =====  ========  =========  =================================
Port          Dir  Width  Clock     Budget     Meaning
============  ===  =====  ========  =========  =================================
``rx_data``   in   128    core_clk  in 360 ps  next 128 line bits, bit 127 first
``rx_valid``  in   1      core_clk  in 360 ps  ``rx_data`` holds a word
============  ===  =====  ========  =========  =================================

1.3 Decoder
-----------

The decoder interface is on the north edge. The tag is {slot[1:0], epoch,
frame parity}, in bits [3:2], [1] and [0].

===================  ===  =====  ========  ==========  =======================================================
Port                 Dir  Width  Clock     Budget      Meaning
===================  ===  =====  ========  ==========  =======================================================
``dec_raw_data``     out  128    core_clk  out 580 ps  aligned, unscrambled word
``dec_raw_valid``    out  1      core_clk  out 580 ps  a raw-row word is sent
``dec_raw_word``     out  8      core_clk  out 580 ps  column word, 0 to 254
``dec_raw_tag``      out  4      core_clk  out 580 ps  tag of the row
``dec_corr_valid``   in   1      core_clk  in 580 ps   one correction
``dec_corr_tag``     in   4      core_clk  in 580 ps   tag of the row, also qualifies the done
``dec_corr_word``    in   8      core_clk  in 580 ps   column word
``dec_corr_byte``    in   4      core_clk  in 580 ps   byte 0 to 15 in the word
``dec_corr_value``   in   8      core_clk  in 580 ps   error value, XORed into the byte
``dec_corr_done``    in   1      core_clk  in 580 ps   the row is finished
``dec_corr_uncorr``  in   16     core_clk  in 580 ps   with the done, bit *b* marks codeword *b* uncorrectable
===================  ===  =====  ========  ==========  =======================================================

1.4 Encoder egress
------------------

The encoder egress is on the east edge.

============  ===  =====  ========  ==========  ========================
Port          Dir  Width  Clock     Budget      Meaning
============  ===  =====  ========  ==========  ========================
``tx_data``   out  128    core_clk  out 400 ps  egress word
``tx_valid``  out  1      core_clk  out 400 ps  ``tx_data`` holds a word
``tx_sor``    out  1      core_clk  out 400 ps  word 0 of a row
``tx_sof``    out  1      core_clk  out 400 ps  row 0, word 0
``tx_ais``    out  1      core_clk  out 400 ps  the word is PN-11 AIS
============  ===  =====  ========  ==========  ========================

1.5 Companion sideband
----------------------

The companion sideband is on the south edge.

=================  ===  =====  ========  ==========  =========================================
Port               Dir  Width  Clock     Budget      Meaning
=================  ===  =====  ========  ==========  =========================================
``cmp_valid_in``   in   1      core_clk  in 450 ps   qualifies the three inputs below
``cmp_bei_in``     in   4      core_clk  in 450 ps   BEI count to send
``cmp_biae_in``    in   1      core_clk  in 450 ps   send BIAE
``cmp_bdi_in``     in   1      core_clk  in 450 ps   send BDI
``cmp_valid_out``  out  1      core_clk  out 450 ps  one-cycle pulse with ``tx_sof``
``cmp_bei_out``    out  4      core_clk  out 450 ps  BIP-8 errors after correction, 0 to 8
``cmp_biae_out``   out  1      core_clk  out 450 ps  dIAE
``cmp_bdi_out``    out  1      core_clk  out 450 ps  dLOF, dLOM, dAIS, or dTIM with TIM_ENABLE
=================  ===  =====  ========  ==========  =========================================

1.6 AHB-Lite
------------

The AHB-Lite slave and its interrupt are on the south edge.

=============  ===  =====  =====  ==========  ================================================
Port           Dir  Width  Clock  Budget      Meaning
=============  ===  =====  =====  ==========  ================================================
``hresetn``    in   1      hclk   in 2.0 ns   synchronous reset of the hclk domain, active low
``hsel``       in   1      hclk   in 2.0 ns   slave select
``haddr``      in   12     hclk   in 2.0 ns   byte address
``htrans``     in   2      hclk   in 2.0 ns   transfer type
``hwrite``     in   1      hclk   in 2.0 ns   write
``hsize``      in   3      hclk   in 2.0 ns   ignored
``hwdata``     in   32     hclk   in 2.0 ns   write data
``hready``     in   1      hclk   in 2.0 ns   previous transfer done
``hrdata``     out  32     hclk   out 2.0 ns  read data
``hreadyout``  out  1      hclk   out 2.0 ns  transfer done
``hresp``      out  1      hclk   out 2.0 ns  ERROR when high
``irq``        out  1      hclk   out 2.0 ns  interrupt, level
=============  ===  =====  =====  ==========  ================================================

2 Ingress
=========

The block takes a word in every cycle in which ``rx_valid`` is high.
``rx_data`` holds the next 128 line bits, bit 127 first, at any bit offset.
The offset stays fixed until the gearbox slips, and the block then finds the
new one. ``rx_valid`` can be low for any number of cycles, and the block has
no back-pressure. The share of valid cycles at each rate is shown below.

======  ================  =====================
Signal  Line rate (Gb/s)  Valid cycles (%)
======  ================  =====================
OTU1    2.666             1.9
OTU2    10.709            7.4
OTU3    43.018            29.9
OTU4    111.810           77.6
======  ================  =====================

During loss of signal the gearbox must keep ``rx_valid`` at the nominal rate
of the signal, with any data. Every frame counter and AIS interval of the
block advances on valid words only, so this keeps the time base of OOF,
dLOF, dLOM and dAIS while the line is lost.

3 Decoder
=========

3.1 Raw-row stream
------------------

``dec_raw_valid`` is high for each aligned word that is written into the row
buffer, with the word on ``dec_raw_data``, its column on ``dec_raw_word`` and
the tag of its row on ``dec_raw_tag``. It repeats ``rx_valid`` 9 cycles
later, except for the first valid word after a core reset, which only fills
the aligner's window. The words of a row come in column order with the gaps
of the ingress. The data are unscrambled and include the FEC area as
received. The slot in the tag equals the row once the block is
in frame, the epoch bit flips at every realignment and the parity bit at
every frame.

The stream runs whether or not the block is in frame. A realignment ends a
row early, and the next word is column 0 of row 0 with the new epoch. The
decoder should drop the part row.

3.2 Corrections
---------------

A correction is a cycle with ``dec_corr_valid`` high. It asks for byte
``dec_corr_byte`` of word ``dec_corr_word`` of the row tagged
``dec_corr_tag`` to be XORed with ``dec_corr_value``. A done is a cycle with
``dec_corr_done`` high and the tag of the row, and ``dec_corr_uncorr`` then
marks the uncorrectable codewords. A done can come alone or in the same cycle
as the last correction of its row, and the tag then applies to both.

Corrections and dones are accepted whatever the alignment state, and the
rule of acceptance is given in the Specification, section 5.1. Corrections of
the FEC area are applied but have no effect at the egress, which sends that
area as zeros.

3.3 Contract at the pins
------------------------

The decoder must keep these rules, stated at the block's pins:

#. A row's corrections come in ascending word order, and several
   corrections for one word come one after another.
#. At most one correction arrives a cycle, and at most 64 for each half of a
   row (``dec_corr_byte[3]``).
#. The last correction of a row and its done arrive within 248 valid words
   after the cycle in which the row's last word (column 254) left
   ``dec_raw_data``. Valid words are counted on ``dec_raw_valid``.
#. Every correction and done carries the tag that its row had on
   ``dec_raw_tag``.
#. Each row gets exactly one done. Corrections of a codeword that the done
   marks uncorrectable may be sent before it or not at all.
#. Corrections of two rows may interleave, since each carries its tag.

3.4 Contract violations
-----------------------

The block keeps running when the decoder breaks the contract. The outcome of
each violation is listed below. Faults are counted in ``decoder_faults``
(COUNT5), and only drops of the current epoch count, because a realignment
makes a correct decoder's late corrections stale.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Violation
     - Outcome
     - Decoder fault
   * - Correction or done whose slot is not in C1 or C2 nor in W with its
       row written, or whose parity differs from the slot's (late or early
       by a row, or held back a frame)
     - dropped
     - one, if the epoch bit is current
   * - Correction or done of an abandoned epoch
     - dropped
     - none
   * - 65th correction for one half of a row
     - dropped
     - one
   * - Second done for a row
     - ignored
     - one
   * - Correction after the done of its row
     - queued, then applied and counted as corrected if the lane reaches it
       before the row leaves C2, or discarded without counting if the done
       marks its codeword
     - one, if it is left behind
   * - Correction or done past the deadline while the row is still in C2
     - accepted, and entries not written back when the row leaves C2 are
       dropped (a correction in the last five cycles of C2 is never applied)
     - one for each entry left, also one still unread whose codeword the
       done marks
   * - No done for a row
     - no entry of the row is applied, and ``uncorr_codewords`` is unchanged
     - one for each entry left when the row leaves C2
   * - Corrections out of ascending order
     - applied, waiting for a word still in flight instead of folding
     - none
   * - Two corrections for the same byte
     - both applied, and both counted as corrected
     - none
   * - Correction for word 255
     - applied to the unused address 255, with no effect at the egress, and
       counted as corrected
     - none

4 Egress
========

The block sends a word in every cycle in which ``tx_valid`` is high.
``tx_valid`` repeats ``rx_valid`` 12 cycles later, with the exception of
section 3.1 after a core reset, and the word carries the row that the
ingress delivered three row periods earlier. The encoder must take every word, since the block has no
back-pressure. ``tx_sor`` marks word 0 of every row and ``tx_sof`` marks row
0, word 0, also while AIS is sent. ``tx_sor``, ``tx_sof`` and ``tx_ais`` have
a meaning only with ``tx_valid``.

``tx_data`` is unscrambled, with the FEC area (words 239 to 254) set to zero.
The encoder computes the RS(255,239) parity into the FEC area and scrambles
the frame as ITU-T G.709 (*Interfaces for the optical transport network*),
Annex A and clause 11.2 define. A word with
``tx_ais`` high is PN-11 AIS, and the encoder must send it unchanged, without
parity and without scrambling. The overhead and maintenance signals that the
egress carries are specified in the Specification, section 3.3.

5 Companion sideband
====================

The companion port carries the backward information between the two
directions of the regenerator. A cycle with ``cmp_valid_in`` high registers
``cmp_bei_in``, ``cmp_biae_in`` and ``cmp_bdi_in``. The regenerator uses the
values registered last when it builds row 0, word 0 of an egress frame, and
a later pulse overwrites an earlier one. A pulse in the last cycles before
``tx_sof``, within the regenerator's pipeline, can take effect in that frame
or the next.

``cmp_valid_out`` is a one-cycle pulse in the cycle of every ``tx_sof``.
When ``tx_sof`` starts egress frame *i*, ``cmp_bei_out`` gives the BIP-8
errors after correction of frame *i* - 3 (0 to 8), ``cmp_biae_out`` gives
dIAE, and ``cmp_bdi_out`` is high when dLOF, dLOM or dAIS is declared, or
dTIM with TIM_ENABLE.

6 AHB-Lite
==========

6.1 Transfers
-------------

A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are high in the
address phase, so NONSEQ and SEQ are served alike. IDLE and BUSY get an OKAY
with no wait state. Every access is a word access, so ``hsize`` and
``haddr[1:0]`` are ignored, and a write stores all 32 bits of ``hwdata``.
Unmapped addresses read 0 and ignore writes, with OKAY.

Reads and writes complete without wait states, except in these cases:

* A read whose address phase is the data phase of a write waits one cycle,
  so that it returns the value just written.
* A write to COMMIT or SNAPSHOT waits for its handshake (section 6.2).
* A write to a shadow register, COMMIT or SNAPSHOT waits while an automatic
  commit is pending (section 6.2).

6.2 Commit and snapshot
-----------------------

The shadow registers take effect in the core only through a commit. A write
to COMMIT starts one and holds ``hreadyout`` low until the core's
acknowledge returns, and the access then ends with OKAY. The core copies all
shadow registers at one core_clk edge, and the new configuration applies
from the next edge. A maintenance signal changed by a commit takes effect at
the start of an egress row, the next one or, close to a row start, the one
after.

A write to SNAPSHOT holds ``hreadyout`` low while the core copies its six
counters and the accepted TTI at one edge and restarts the counters. The
hclk side then copies them into COUNT0 to COUNT5 and TTI_ACCEPTED, and the
access ends with OKAY.

A commit or snapshot ends with ERROR instead when the hclk side sees the core
domain in reset as the access would start, or before the acknowledge
returns. COUNT0 to COUNT5 and TTI_ACCEPTED are then unchanged. The wait
covers the round trip through both synchronizers, typically two to four
wait states.

When the core domain leaves reset, the hclk side starts a commit by itself.
While it is pending, COMMIT reads 1, and writes to a shadow register, COMMIT
or SNAPSHOT wait. Reads and other writes are served. If the core enters reset
again before the acknowledge, the automatic commit is dropped and starts
again when the reset ends.

6.3 ERROR response
------------------

An ERROR takes two cycles, as AHB-Lite defines it. ``hresp`` is high in both,
``hreadyout`` is low in the first and high in the second. A transfer whose
address phase falls in the second cycle is served normally, and a read there
has no wait state.

6.4 Register map
----------------

All registers are 32 bits. Bits not listed read 0 and ignore writes. Shadow
registers read back the value written, not the committed one.

==============  ================  =========  ===========  ==========================================================
Address         Name              Access     Reset        Fields
==============  ================  =========  ===========  ==========================================================
0x000           ID                RO         0x4F48_5001
0x004           CONTROL           RW shadow  0x0000_0000  [0] LCK, [1] OCI, [2] FORCE_AIS, [3] TIM_ENABLE, [5:4] TIM_MODE
0x008           COMMIT            W, R       0x0000_0000  a write starts a commit, read [0] commit pending
0x00C           SNAPSHOT          W          0x0000_0000  a write starts a snapshot, reads 0
0x010           STATUS            RO         levels       [0] OOF, [1] dLOF, [2] dLOM, [3] dAIS, [4] dBDI, [5] dIAE,
                                                          [6] dBIAE, [7] dTIM, [8] core domain in reset
0x014           IRQ_STATUS        W1C        0x0000_0000  [7:0], bit *n* set on a rise of STATUS bit *n*
0x018           IRQ_ENABLE        RW         0x0000_0000  [7:0]
0x020           LOF_PERSIST       RW shadow  0x00F6_00F6  [15:0] frames to set dLOF, [31:16] frames to clear
0x024           LOM_PERSIST       RW shadow  0x00F6_00F6  [15:0] frames to set dLOM, [31:16] frames to clear
0x028           DEFECT_PERSIST    RW shadow  0x0303_0505  [7:0] BDI frames, [15:8] IAE frames, [23:16] BIAE frames,
                                                          [31:24] AIS intervals
0x02C           TTI_MATCH         RW shadow  0x0000_0003  [3:0] multiframes
0x040 to 0x054  COUNT0 to COUNT5  RO         0x0000_0000  counter snapshots
0x100 to 0x13C  TTI_EXPECTED      RW shadow  0x0000_0000  64 bytes
0x140 to 0x17C  TTI_TRANSMIT      RW shadow  0x0000_0000  64 bytes
0x180 to 0x1BC  TTI_ACCEPTED      RO         0x0000_0000  accepted TTI at the last snapshot
==============  ================  =========  ===========  ==========================================================

COUNT0 to COUNT5 hold the counters in the order of the Specification, section
3.2. The three TTI blocks hold byte 4n + j of the TTI in bits [8j+7:8j] of
word *n*, at address base + 4n. The defects in STATUS are the core's levels
after two hclk flops, so a read returns them two or three hclk cycles late.
From a core reset until the first IF, STATUS[0] (OOF) is 1, and STATUS[7:1]
are 0 until their defects are declared.
The persistence fields and their meaning are given in the Specification,
sections 3.1 and 3.2.

TIM_MODE selects what dTIM compares at each acceptance of a TTI, with the
detection modes of ITU-T G.798 (*Characteristics of optical transport
network hierarchy equipment functional blocks*), clause 6.2.2.1. Its values
are listed below.

========  ===================================================
TIM_MODE  dTIM at an acceptance
========  ===================================================
0         SAPI or DAPI differs (bytes 0 to 31), after reset
1         SAPI differs (bytes 0 to 15)
2         DAPI differs (bytes 16 to 31)
3         clear, no comparison
========  ===================================================

TIM_MODE is committed with the other shadow registers, but it takes effect
at the next acceptance and not at the commit. Until then dTIM keeps its
value, and so do STATUS[7], IRQ_STATUS[7], the AIS that dTIM raises with
TIM_ENABLE and ``cmp_bdi_out``. At that acceptance dTIM takes the new mode's
result, and these follow it as they follow any change of dTIM. Mode 3
therefore clears dTIM at the next acceptance, not at the commit. The core
copies the shadow registers during the wait states of the COMMIT access, so
an acceptance that falls within those wait states can use either mode.

Release 1.1 had no TIM_MODE. CONTROL[5:4] read 0 and ignored writes, and
dTIM compared SAPI and DAPI, as mode 0 does.

6.5 Interrupts
--------------

IRQ_STATUS bit *n* is set on every rise of STATUS bit *n*, for *n* = 0 to 7,
and writing 1 to a bit clears it. ``irq`` is a register output, high one hclk
cycle after a bit is set in both IRQ_STATUS and IRQ_ENABLE and low one cycle
after none is. After ``hresetn`` every STATUS bit that is already set counts
as a rise.

7 Ports during reset
====================

No port takes a transfer while the logic behind it is in reset. The table
gives each interface during each reset alone. The effects inside the block
and the minimum lengths are given in the Specification, section 8.

===================  ==========================  ==============================
Interface            ``core_rst_n`` low          ``hresetn`` low
===================  ==========================  ==============================
Gearbox ingress      ignored                     runs
Decoder raw row      ``dec_raw_valid`` low       runs
Decoder corrections  ignored                     runs
Encoder egress       ``tx_valid`` low            runs
Companion in         ignored                     runs
Companion out        ``cmp_valid_out`` low       runs
AHB-Lite             served, but COMMIT and      no transfer taken,
                     SNAPSHOT end with ERROR     ``hreadyout`` high, ``hresp``
                                                 low, ``irq`` low
===================  ==========================  ==============================

The core takes its inputs again from the fourth or fifth core_clk edge after
``core_rst_n`` rises. The hclk side serves a transfer whose address phase is
in the first cycle after ``hresetn`` rises.

8 Ordering and collisions
=========================

Where two requests can meet on one address or resource, the outcome is fixed
as listed below, or the order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests that meet
     - Outcome
   * - Aligner write, lane access and regenerator read on one row-buffer
       pair
     - They cannot meet, because a slot has one owner in each row period
       (Specification, section 4). A lane access to a slot that is not in C1
       or C2 is refused, and an entry left that way is counted as a decoder
       fault.
   * - Captured correction and lane read on one queue macro in one cycle
     - The correction takes the port before its tag is checked, also when it
       is dropped afterwards, and the read waits a cycle.
   * - Correction for a word still in the lane pipeline
     - Folded into the merge register if the word is there and the merge holds
       fewer than 15 entries, otherwise it waits for the write-back and reads
       again. The word written back equals the stored word XORed with every
       value applied to it.
   * - Correction and done in one cycle
     - The correction is the row's last entry, and the done's mask applies to
       it.
   * - Counter increment near a snapshot
     - Increments presented up to two cycles before the snapshot cycle go to
       the snapshot and later ones to the next period (Specification, section
       3.2), so no event is lost or counted twice.
   * - Shadow register write and the core's copy of it
     - They cannot meet. A software commit holds the bus, and shadow writes
       wait during the automatic commit.
   * - W1C write to IRQ_STATUS and a new event on the same bit in one cycle
     - The event wins and the bit stays set.
   * - COMMIT or SNAPSHOT write during a pending automatic commit
     - It waits until the automatic commit completes, then runs its own
       handshake. It ends with ERROR if the core is in reset by then.
   * - COMMIT or SNAPSHOT write while the core domain is in reset
     - ERROR, with COUNT0 to COUNT5, TTI_ACCEPTED and the committed
       configuration unchanged.
   * - COMMIT or SNAPSHOT write as the core reset starts
     - The order is free. The access ends with OKAY if the acknowledge is seen
       first and with ERROR if the reset is, never with a lost access. A
       snapshot that ends with OKAY returns the values copied before the
       reset.
   * - ``hresetn`` during a commit, software or automatic
     - The commit is taken whole or not at all, except when ``hresetn`` is
       sampled low in the first hclk cycle of a software commit's data phase
       or of an automatic commit (Specification, section 9.2).
   * - ``hresetn`` during a snapshot
     - The core takes the snapshot whole or not at all. If it took it, the
       counts are lost with COUNT0 to COUNT5, which ``hresetn`` clears, and
       the next snapshot counts from it. Otherwise the next snapshot counts
       from the one before.
   * - STATUS read and a defect change
     - The order is free. The read returns the level seen by the hclk side in
       that cycle.
   * - Realignment with corrections queued or in flight
     - They are discarded and not counted.
