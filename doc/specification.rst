==========================
Dietikon-OHP Specification
==========================

1 Design
========

Dietikon-OHP is the OTUk section overhead processor for one port of a 400G
multirate OTN regenerator. The port carries one OTU1, OTU2, OTU3 or OTU4
signal at a time. The block finds the frame in the 128-bit words that the
gearbox delivers at any bit offset, removes the line scrambling and streams
each aligned row to the neighbouring RS(255,239) decoder. It applies the
decoder's corrections in its own row buffer, monitors the section overhead
before and after correction, counts errors against the decoder's reports and
sends a regenerated frame to the RS encoder.

The four rates share one frame format, so the rate is seen only as the share
of cycles that carry a word and in the persistence settings. The block moves
one word per cycle and has no back-pressure. OTU4 fills 78% of the cycles and
OTU1 about 2%.

The block is one flat level, ``ohp``, built in ASAP7 at 1.125 GHz. It contains
ten SRAM macros and about 35,000 standard cells from synthesis (section 15).
The fabric reaches the registers over AHB-Lite on a separate 250 MHz clock.
The ports, registers and protocols are specified in the Dietikon-OHP
Interface.

2 Frame format and data path
============================

2.1 Words, bytes and rows
-------------------------

Byte *b* (0 to 15) of a 128-bit word occupies bits [127-8b -: 8]. Byte 0 is
the first on the line, and bit 7 of each byte goes first. An OTUk frame has
four rows (0 to 3) of 255 words (column words 0 to 254), 4080 bytes a row.
Byte *b* of column word *c* is column 16c + b + 1 of ITU-T G.709 (*Interfaces for the optical transport network*),
clause 11.

Word 0 of each row carries the overhead as follows (ITU-T G.709, clauses 15.6
and 15.7).

==========  ==========  ==============================================
Row         Bytes       Contents
==========  ==========  ==============================================
0           0 to 5      FAS (F6 F6 F6 28 28 28)
0           6           MFAS
0           7           SM TTI byte
0           8           SM BIP-8
0           9           SM BEI/BIAE [7:4], BDI [3], IAE [2], RES [1:0]
0           10 to 11    GCC0
0           12 to 13    RES
1 to 3      0 to 13     ODU overhead
0 to 3      14 to 15    OPU overhead
==========  ==========  ==============================================

The areas that the block works on are these:

* OPU area, covered by BIP-8: bytes 14 and 15 of word 0 and all of words 1
  to 238, in all four rows.
* FEC area: words 239 to 254 of every row.
* Codeword *b* of a row: byte lane *b* of every word of that row, 16
  codewords a row, as in ITU-T G.709, Annex A.
* Half ``lo``: bytes 0 to 7 (bits [127:64]). Half ``hi``: bytes 8 to 15
  (bits [63:0]).

2.2 Descrambling
----------------

The ingress carries the frame-synchronous scrambling of ITU-T G.709, clause
11.2. The keystream comes from the generator 1 + x + x^3 + x^12 + x^16, which
is set to all ones at the most significant bit of the MFAS byte (row 0, word
0, byte 6) and advances one step a line bit through the last bit of row 3,
word 254. Each new register bit is s[n] = s[n-1] + s[n-3] + s[n-12] +
s[n-16], modulo 2, and the data are added to the output of the x^16 stage,
so the keystream from the MFAS byte on begins with the 20 bytes below.

::

  FF FF 4E 91 05 D2 13 1F 77 E7 41 25 51 80 7B 4B 31 67 71 CE

The six FAS bytes are not scrambled. The aligner removes the
scrambling after its barrel shifter, so the raw-row stream to the decoder,
the row buffer and the egress carry unscrambled data. The encoder adds parity
and scrambles again.

2.3 Data path
-------------

A word passes these stages from west to east:

#. Input register at the west edge and a 256-bit window made of the previous
   and the current valid word.
#. FAS comparators on ``POSITIONS`` offsets of the window, offset select and a
   pipelined barrel shifter that puts the first bit of the frame at bit 127.
#. Descrambler and flywheel counter, which numbers every aligned word by
   frame parity, row and column.
#. Row-buffer input register, then the write into the slot in state W and,
   in the same cycle, the raw-row output register toward the decoder at the
   north edge.
#. Correction capture at the north edge, the correction queue, and the
   engine's read, merge and write-back in the slots in C1 and C2.
#. Row-buffer read from the slot in state R, which gives the corrected (post)
   stream.
#. Regenerator, which rewrites the overhead, inserts maintenance signals and
   drives the encoder at the east edge.

The section monitor taps the aligned stream for the figures before
correction and the post stream for those after it. The AIS detector taps the
raw ingress ahead of the aligner. The aligned word (``al_data``) follows
``rx_data`` by 7 cycles. The row buffer adds two cycles, its input register
and then the raw-row output register or the macro read. The read from slot R
takes place in the cycle of the write to slot W, and the regenerator adds 3
cycles. The egress therefore repeats the ingress valid pattern after a fixed
delay and carries the row written three row periods earlier.

3 Units
=======

The units below carry the function. The wrappers ``ohp_sram_256x64``,
``ohp_sram_256x32``, ``ohp_clock_gate``, ``ohp_clock_mux``, ``ohp_sync`` and
``ohp_reset_sync`` hold every kit cell and macro, and no other module names
one.

=======================  ==========================================================================
Module                   Function
=======================  ==========================================================================
``ohp_frame_align``      input register, FAS search, offset select, barrel shifter, descrambler,
                         OOF, LOF, MFAS, LOM, flywheel
``ohp_row_buffer``       eight 256x64 macros, slot rotation, macro port selection, raw-row stream
``ohp_corr_queue``       correction capture and acceptance, two 256x32 queue macros, done and mask
                         of each slot
``ohp_corr_engine``      two lanes (``ohp_corr_lane``) with read, merge, fold and write-back
``ohp_section_monitor``  BIP-8 before and after correction, TTI, BDI, IAE, BIAE, AIS and the six
                         counters
``ohp_regenerator``      overhead rewrite, BIP-8, BEI and BDI from the companion, AIS, LCK and OCI,
                         egress framing
``ohp_core_regs``        committed configuration, core side of commit and snapshot
``ohp_ahb_regs``         AHB-Lite slave, shadow registers, snapshot copies, interrupt
=======================  ==========================================================================

3.1 Frame aligner
-----------------

Offset *k* (0 to 127) means that the first bit of the frame is bit 127-k of
the previous valid word, so the candidate FAS is window bits [255-k -: 48].
The first valid word after reset only fills the window. The flywheel runs
from reset at offset 0 in epoch 0, so the second valid word is row 0, word 0
of the aligned stream.

While hunting, the ``POSITIONS`` comparators check one group of offsets
(g x POSITIONS to g x POSITIONS + POSITIONS - 1) for 1020 valid words, which
is one frame, and then move to the next group. A hit enters presync at that
word, and the lowest offset wins when several hit. If the word exactly 1020
valid words later holds FAS at the same offset, the aligner declares
in-frame (IF). Otherwise hunting resumes at the next word in the same group,
with a fresh dwell of 1020 valid words. Hunting after OOF starts at group 0,
with the ``rx_data`` words driven 7 or more core_clk cycles after the one
that completes the fifth errored FAS word.

In frame, all 48 FAS bits are checked at each expected FAS word. Five
consecutive errored FAS words declare OOF and start hunting, while the
flywheel keeps the old alignment. A confirmed FAS during OOF declares IF
again. When IF is declared at an offset or frame phase other than the
flywheel's, the flywheel restarts with the confirmed FAS word as row 0, word
0, the offset changes and the epoch bit flips. This is a realignment
(``al_realign``). An IF at the flywheel's own position changes nothing, and
the first IF after reset is always a realignment. An epoch counts as in
frame (``al_epoch_ok``) from its first IF on, so the realignment word
already carries ``al_epoch_ok``.

The OOF state travels with the aligned words. It is set on the fifth errored
FAS word itself and cleared on the confirmed FAS word, so it changes only at
row 0, word 0 and holds while ``al_valid`` is low. The frame parity
(``al_parity``) is 0 in the first frame after reset and after every
realignment, and toggles at each frame after that.

MFAS is checked only in frame, and OOM is forced during OOF and set after
reset. In IM the expected value advances by one each frame, and five
consecutive mismatches declare OOM. In OOM the expected value is the
received value plus one, and two consecutive matches return to IM. After
an OOF, the first frame checked only loads the expected value.

The defects follow ITU-T G.798 (*Characteristics of optical transport network hierarchy equipment functional blocks*),
clause 6.2, with their persistence in frames
set by register:

* dLOF is set after LOF_PERSIST[15:0] consecutive frames in OOF and cleared
  after LOF_PERSIST[31:16] consecutive frames in IF.
* dLOM is set after LOM_PERSIST[15:0] consecutive frames in OOM and cleared
  after LOM_PERSIST[31:16] consecutive frames in IM.

Frames are counted by the flywheel, 1020 valid words each, and every counter
of the aligner advances on valid words only. A frame counts at its row 0,
word 0 with the state that word carries, so a persistence of 1 sets dLOF at
the word that declares OOF. A flywheel frame that a realignment ends in the
cycle after its start may count or not. A persistence of 0 acts as 1. A
commit that changes a persistence, here or in section 3.2, keeps the running
count, which is compared with the new value at the next frame or AIS
interval.

Acquisition from a clean stream takes at most ceil(128/POSITIONS) + 2
frames. One frame is spent on each offset group, one frame confirms the hit,
and one frame is margin.

3.2 Section monitor
-------------------

SM BIP-8 before correction covers the OPU area of frame *i* of the aligned
stream and is compared with byte 8 of row 0, word 0 of frame *i* + 2, as in
ITU-T G.709, clause 15.7.2. The errors are the bits set in the difference. A
result counts only when every word from row 0, word 0 of frame *i* through
row 0, word 0 of frame *i* + 2 arrives with ``al_epoch_ok`` and without OOF,
in row and column order, and with no realignment except at the first of
those words.

SM BIP-8 after correction is the same computation on the post stream,
before the regenerator changes anything. It counts only when every row of
frames *i* and *i* + 1 and row 0 of frame *i* + 2 arrive good (section 4)
and in order.

TTI, BDI, IAE and BEI/BIAE are read from row 0, word 0 of the post stream in
good frames only, which are frames whose row 0 is good. The TTI byte of a
frame goes to index MFAS[5:0] of the received MFAS. A TTI is accepted when
the same 64 bytes arrive in TTI_MATCH consecutive multiframes (1 to 15, and
0 acts as 1). A frame that is not good, or a gap in the MFAS index, breaks
the multiframe and restarts the match count. A multiframe is the 64 good
frames from MFAS[5:0] = 0 to 63 in order, and after a break the next one
that starts at index 0 counts as the first. The defect persistence skips a
frame that is not good. Every multiframe that completes TTI_MATCH
consecutive identical multiframes is an acceptance, so a steady TTI is
accepted again at the end of each multiframe.

At each acceptance dTIM takes the result of the detection mode that
CONTROL.TIM_MODE selects, as ITU-T G.798, clause 6.2.2.1 defines the modes.
Mode 0 compares bytes 0 to 31 (SAPI and DAPI) of the accepted TTI with the
expected TTI, mode 1 bytes 0 to 15 (SAPI), mode 2 bytes 16 to 31 (DAPI),
and mode 3 compares nothing, so dTIM is clear. dTIM is clear after a core
reset until the first acceptance. The comparison registers dTIM in the
second cycle after the accepted TTI is loaded, with the committed mode of
that cycle, so a commit that changes the mode takes effect at the next
acceptance. The bus view of this rule, and of STATUS, IRQ_STATUS, the AIS
and ``cmp_bdi_out`` across such a commit, is given in the Interface,
section 6.4. While no TTI is accepted, dTIM keeps its value whatever the
mode, and only TIM_ENABLE, which acts at its commit, removes the AIS that
dTIM raises. Release 1.1 compared SAPI and DAPI at every acceptance, which
is mode 0.

The defects and their persistence are listed below. Each count is taken from
the register field named, and a value of 0 acts as 1.

=======  =====================  ==============================================================
Defect   Persistence field      Set and cleared by
=======  =====================  ==============================================================
dBDI     DEFECT_PERSIST[7:0]    BDI = 1 in N consecutive frames sets, BDI = 0 in N frames clears
dIAE     DEFECT_PERSIST[15:8]   IAE = 1 in N frames sets, IAE = 0 in N frames clears
dBIAE    DEFECT_PERSIST[23:16]  BEI/BIAE = 1011 in N frames sets, any other value in N clears
dAIS     DEFECT_PERSIST[31:24]  N consecutive AIS intervals set, N non-AIS intervals clear
dTIM     TTI_MATCH              the fields that TIM_MODE selects differ from the expected ones
=======  =====================  ==============================================================

The AIS detector runs on the raw ingress and needs no alignment. For every
bit *a[n]* of the continuous stream of valid words it forms
a[n] ^ a[n-9] ^ a[n-11], which is zero on the PN-11 sequence of ITU-T G.709,
clause 16. An interval is 64 valid words (8192 bits), and an interval with
fewer than 256 ones in that check is an AIS interval, as ITU-T G.798, clause
6.2 defines it. Intervals are counted in valid words from reset, the bit
history of the check is zero after reset, and the interval result is 0 after
reset and holds between interval ends.

The six counters are 32 bits wide and saturate. Each counter registers its
increment before adding it, to keep the sum of the increments out of the
carry path. A snapshot in cycle *t* therefore holds the increments presented
up to cycle *t* - 2, and the restarted count begins with the increment of
cycle *t* - 1, so no event is lost or counted twice. The queue and the engine
deliver the corrected, uncorrectable and fault increments to the monitor 3
cycles after their event.

=====  ======================  ===================================================================
No.    Counter                 Counts
=====  ======================  ===================================================================
0      ``bip_before``          BIP-8 bit errors before correction
1      ``bip_after``           BIP-8 bit errors after correction
2      ``corrected_bytes``     correction entries written back, folded entries included
3      ``uncorr_codewords``    codewords marked in the mask of each accepted first done
4      ``bip_fail_no_uncorr``  frames whose BIP-8 after correction failed while no uncorrectable
                               codeword was reported (an accepted first done with a nonzero mask)
                               for their four rows or for row 0 of the frame that carries their
                               BIP-8
5      ``decoder_faults``      contract violations of the decoder, as listed in the Interface,
                               section 3.4
=====  ======================  ===================================================================

3.3 Regenerator
---------------

The regenerator takes each word read from slot R with its row, column, good
flag and parity. It rewrites row 0, word 0 as follows and passes bytes 10 to
15 unchanged:

* bytes 0 to 5: FAS.
* byte 6: MFAS from the regenerator's counter, which is 0 in the first
  egress frame after reset and adds one every egress frame.
* byte 7: transmit TTI byte TTI_TRANSMIT[MFAS[5:0]].
* byte 8: BIP-8 over the OPU area of egress frame *i* - 2 as sent on
  ``tx_data``, LCK and OCI fill included.
* byte 9: BEI/BIAE, BDI, IAE and two zero bits. BEI/BIAE is 1011 when the
  companion asks for BIAE and the companion's BEI otherwise, BDI comes from
  the companion, and IAE passes from the received byte.

The FEC area goes out as zeros, and the encoder writes the parity. The
maintenance signals of ITU-T G.709, clause 16 replace the data as follows, in
order of priority.

=======  ====================================  =================================
Signal   Condition                             Egress
=======  ====================================  =================================
AIS      dLOF, dLOM, dAIS, FORCE_AIS, dTIM     all 255 words of the row are
         with TIM_ENABLE, or a row that is     PN-11 and ``tx_ais`` is high
         not good
LCK      CONTROL LCK                           ODU area filled with 0x55, FAS,
                                               MFAS and SM overhead written
OCI      CONTROL OCI                           ODU area filled with 0x66, FAS,
                                               MFAS and SM overhead written
=======  ====================================  =================================

The ODU area is bytes 0 to 13 of word 0 in rows 1 to 3, bytes 14 and 15 of
word 0 in every row, and words 1 to 238. The choice among AIS, LCK, OCI and
data is made at the first word of each egress row and held to the end of the
row. After reset every row is AIS until the first row start with no AIS
condition. PN-11 is generated by 1 + x^9 + x^11 in line order. It starts from
all ones when AIS insertion starts, so the first 11 bits of every AIS
insertion are ones. It then advances on every egress word for as long as AIS
is sent.

3.4 Register file
-----------------

The fabric writes shadow registers on hclk. They reach the core only through
a commit, which copies all of them into the committed configuration at one
core_clk edge. A snapshot copies the six counters and the accepted TTI at one
core_clk edge. The map and the access rules are given in the Interface,
section 6, and the crossing in section 9 below.

4 Row rotation
==============

The row buffer holds four rows in four slots, each slot a pair of 256x64
macros (``lo`` for bytes 0 to 7, ``hi`` for bytes 8 to 15) addressed by
column word. After alignment slot *s* always holds frame row *s*. The slots
rotate at each row start of the flywheel, and each slot spends one row period
in each state, in this order.

=======  ==================  ======================================================================
State    Owner               Work
=======  ==================  ======================================================================
W        aligner             one write a valid word at address *c*, sent to the decoder in the same
                             cycle; once word 254 is written, corrections and the done of the row
                             are queued
C1       engine lanes        corrections arrive and are queued, and entries of a row whose done was
                             accepted are applied
C2       engine lanes        the lanes finish the row
R        regenerator         one read a valid word at address *c*, sent on toward the encoder
=======  ==================  ======================================================================

The row buffer registers each aligned word once before it reaches the
macros and the raw-row output. With that word at row *r*, slot *r* is in W,
slot *r* - 1 in C1, slot *r* - 2 in C2 and slot *r* + 1 in R, all modulo 4.
The current row is that of the registered word, or the last row while no
word is valid, so a slot changes state in the cycle in which column 0
reaches the macros. Egress row 0 therefore starts when ingress row 3 starts.
A slot in W counts as written from the cycle after word 254 reaches its
macros until the next row starts, however long the gap to that row.

The slot states are decided a cycle ahead from the aligner's word and held
in flops, so every macro input is selected by a registered state. This keeps
the aligner's valid and the slot decode out of the paths to about 150 macro
pins, which do not meet setup otherwise (section 13).

Each macro has a single port, and only one unit owns a slot in any cycle, so
no macro access is arbitrated. Lane ``lo`` drives the ``lo`` macro and lane
``hi`` the ``hi`` macro of whichever slot in C1 or C2 it addresses. The row
buffer refuses a lane access to a slot that is not in C1 or C2 in that cycle.

A slot's good flag is set at word 254 when its row started at word 0 of the
current epoch and ``al_epoch_ok`` is high at word 254. The flag clears when
the slot enters W and, for every slot, at a realignment. A row that is not
good goes out as AIS. Each slot also keeps the frame parity of its row for the
tag check of section 5.1.

A realignment restarts the rotation at the new row 0, drops the part-written
row, flips the epoch and clears every good flag, so the three rows in flight
go out as AIS. The flywheel keeps running through OOF and dLOF, so the egress
keeps its frame cadence and carries AIS while dLOF is declared.

5 Correction pipeline
=====================

5.1 Acceptance and queueing
---------------------------

Capture registers at the north edge take the decoder's correction inputs in
every cycle. A correction or a done is accepted when the slot in its tag is
in C1 or C2, or in W with its row written (section 4), the epoch bit of the
tag equals the current epoch, and the parity bit equals the parity that the
slot keeps. Anything else is dropped. A decoder can therefore answer in any
cycle after word 254 of a row has left ``dec_raw_data``, however long the gap
to the next row. The lanes apply a row's entries only in C1 and C2. The
Interface, section 3.4, lists which drops count as decoder faults.

An accepted correction goes to the queue of its half, chosen by
``dec_corr_byte[3]``. The entry holds the word, the byte within the half
(``dec_corr_byte[2:0]``) and the error value, 19 bits, at queue address
{slot, index}, so each queue macro has 64 entries for each slot. One half of
a row has at most 64 corrections, because byte lane *b* of every word belongs
to codeword *b* and a codeword has at most eight corrections.

Entries of a row are applied only after its done has been accepted. A
streaming decoder can send corrections for a codeword before it finds the
codeword uncorrectable, and applying them would change bytes that the
decoder then declares wrong. The engine therefore waits for the done and
discards, without applying or counting them as corrected, the entries of
codewords that the done's mask marks. At the done, the number of marked
codewords is added to ``uncorr_codewords``.

The queue macro has one port. Every captured correction takes the port of
its half's queue before the tag check, and a lane read waits a cycle behind
it, also for a correction that is dropped afterwards.

The uncorrectable mark of a row, which ``bip_fail_no_uncorr`` uses, is set
only by an accepted first done with a nonzero mask.

5.2 Lane pipeline
-----------------

Each lane reads its queue, reads the row-buffer word, merges and writes it
back in five cycles counted from the queue read.

=====  ============================================================================
Cycle  Step
=====  ============================================================================
c0     the queue macro latches the read address
c1     the entry is registered
c2     the row macro latches the read address of the entry's word
c3     the macro data pass slot select, byte select and XOR into the merge register
c4     the row macro latches the write-back
=====  ============================================================================

A lane finishes its older slot before it starts the newer one. Its clock
gate is open while its queue is not empty or any stage holds a valid entry,
and the core reset opens it too.

5.3 Folding and interlock
-------------------------

An entry for the word that is in the merge register is XORed into the merge
register without a second read, and the write-back then carries both. This
fold loop takes one cycle. A merge holds at most 15 entries, and a 16th entry
for the same word waits and reads again. An entry whose word is still in
flight further on waits until that word's write-back has been latched, and
then reads the macro again. The decoder sends a row's corrections in ascending
word order, so the entries of one word arrive together and fold. In every case
the word written back equals the stored word XORed with every value applied to
it.

5.4 Budget
----------

The budget is worked at full rate, with a valid word in every cycle, where
each state lasts 255 cycles. At lower rates a state lasts more cycles while
the work stays the same.

The decoder's deadline of 248 valid words (Interface, section 3.3) leaves
seven of the 255 cycles of C1 for the raw-row output register, the capture
register and the queue write, so a row's last correction and done reach the
queue before the row leaves C1. A lane finishes row *N* - 1 by the end of
its C2, which is the end of row *N*'s C1, so row *N* has the whole of C2 to
itself. In the worst case all of its entries
in one half wait for C2, and a lane then needs the cycles below.

=======  ===================================================================================
Cycles   Work in C2 for one lane
=======  ===================================================================================
128      64 entries on distinct words, each a read and a write-back on the single-port macro
64       queue reads delayed by queue writes of row *N* + 1, at most 64 a half
5        pipeline latency of the last entry
197      total
=======  ===================================================================================

197 cycles fit in the 255 of C2 with 58 to spare. Holding entries back until
the done costs nothing here, because the worst case already leaves every
entry for C2. Under sustained maximum load a lane needs 128 + 64 = 192 cycles
a row period, so it does not fall behind.

When a row leaves C2, its accepted entries less those written back and those
discarded by the done's mask are counted as decoder faults. An entry still
unread at that point counts even if the mask marks its codeword, which can
happen only when the done arrives outside the contract. On a realignment
every queued and in-flight entry is discarded without counting.

6 Memories
==========

The block uses two macros of the ASAP7 kit, each behind its wrapper.

=============  ===================  =====  ==============  ===============
Use            Macro                Count  Size (um)       Access
=============  ===================  =====  ==============  ===============
Row buffer     ``fakeram_256x64``   8      16.72 x 42.0    218 ps, typical
Queue          ``fakeram7_256x32``  2      8.36 x 42.0     218 ps, typical
=============  ===================  =====  ==============  ===============

Both macros have their pins on one 42 um edge on M4, and each has a single
Liberty view at the typical corner. Timing at SS and FF applies a 10% derate
to that view, so every figure that rests on the macros is an estimate. Their
inputs need 50 ps of hold.

The macros are placed as ``u_row_buffer.g_slot[s].u_ram_lo.u_macro`` and
``u_row_buffer.g_slot[s].u_ram_hi.u_macro`` for slot *s*, and as
``u_corr_queue.u_queue_lo.u_macro`` and ``u_corr_queue.u_queue_hi.u_macro``.
Every chip enable is held low during the core reset.

On a rising edge with ``ce``, ``rd_out`` takes the old content and ``we``
replaces it with ``wd_in``. Without ``ce`` the output holds. The testbench
uses the project's behavioural models, because the kit's 256x32 model is an
empty stub and its 256x64 model ORs written data into the old content.

7 Clocking
==========

7.1 Clocks, multiplexers and gates
----------------------------------

The block has three clocks.

============  =========  ============  =============================================================
Clock         Frequency  Source        Drives
============  =========  ============  =============================================================
``core_clk``  1.125 GHz  chip PLL      data path, core registers, shared with the gearbox, decoder,
                                       encoder and companion
``hclk``      250 MHz    fabric        AHB-Lite slave and shadow registers, asynchronous to core_clk
``scan_clk``  100 MHz    tester        both domains in scan shift and capture
============  =========  ============  =============================================================

Two ``ohp_clock_mux`` at the top select ``scan_clk`` in place of
``core_clk`` and ``hclk`` while ``scan_mode`` is high. The ``ohp_clock_gate``
cells (an ICG with its test enable on ``scan_en``) gate the aligner's search
logic once in frame, each engine lane as given in section 5.2, the TTI and
counter banks, and the register file's write banks. Each domain's reset is
ORed into every gate enable of that domain, so a reset reaches the gated
flops at the same edge as the others.

In shift and capture one input buffer on ``scan_clk`` feeds both clock
muxes, and the two trees share nothing below it. The hclk tree, with 1,936
registers against 6,632, is the faster of the two, so every path from an
hclk register into a core_clk register would need hold buffers in those
modes. A buffer chain on the hclk mux's ``scan_clk`` input delays the hclk
tree in shift and capture and leaves its functional path as it is. Since
the derate of the unshared tree stays on the paths in both directions, the
chain is chosen by the summed hold deficit of the capture mode at FF, not by
the two trees' mean arrivals. In run candidate-01 one ``BUFx2`` was chosen.
It moved the hclk tree from 200.4 ps to 211.7 ps at FF, against 220.1 ps
for the core_clk tree, and the capture mode's hold deficit at FF fell from
6,887 ps to 478 ps at the tree stage (``flow/cts_scan.tcl``).

The core_clk insertion delay is at most 350 ps, scheduled offsets included,
because the decoder and encoder share the clock across their edges. Skew
among flops without a scheduled offset is at most 80 ps. The routed trees of
run candidate-01 give the figures below at SS with extracted parasitics.

============  ====================  ==========  ==========
Clock         Insertion delay       Skew        Limit
============  ====================  ==========  ==========
``core_clk``  315.9 ps, offsets in  61.5 ps     350, 80 ps
``hclk``      276.4 ps              24.1 ps     80 ps
============  ====================  ==========  ==========

The mean core_clk arrival at the registers is 272.0 ps at SS, 208.5 ps at TT
and 174.0 ps at FF (run candidate-01). The port budgets of section 13 count
from it, and the chip balances the neighbours' clock to it (Dietikon-OHP
Integration Notes, section 2).

7.2 Skew schedule
-----------------

The skew schedule is the committed table ``flow/skew_schedule.csv``, read
by the clock-tree stage and by the offset check. Each row names a path
group, its clock pins by query, the offset and the reason. The offsets below
are set from the placed timing of run place-01.

=================  ===================================  ========  ========
Group              Clock pins                           Offset    Status
=================  ===================================  ========  ========
``rowbuf_read``    the eight 256x64 macros              -50 ps    applied
``queue_read``     the two 256x32 macros                -50 ps    applied
``tti_accept``     the 512 flops of the TTI accept      +25 ps    left out
                   bank
``tti_capture``    the 512 flops of the TTI capture     +30 ps    left out
                   bank
``rx_capture``     the 129 rx_data capture registers    -20 ps    left out
``merge_loop``     merge registers of both lanes        none      left out
=================  ===================================  ========  ========

The macro offsets are applied for hold. An early macro clock covers the
macros' 50 ps input hold at FF, which would otherwise need about five hold
buffers on every macro input. The paths into the macros pay for it in
setup, and the read path behind them gains 50 ps that it does not need
(section 13).

The TTI offsets were meant for hold. The snapshot bank copies the accept
bank flop to flop, 512 paths with no logic, and where the tree builder
leaves the two gated branches the snapshot bank is clocked about 9 ps after
the accept bank at FF; each copy then needs about 15 ps of hold buffers
(613 in run candidate-01). The accept bank is clocked 25 ps after the flops'
mean at SS, about 30 ps after the snapshot bank, so the copy holds on its
own clock-to-output delay. The capture bank feeds the accept bank through
one gate and follows it at +30 ps. The setup paths out of the two banks
(the TTI comparison into ``d_tim`` and the capture bank's read-back mux)
pay for it. A group whose pins are exactly the flops of one clock gate is
realized by a chain of SLVT tree buffers between the gate and its branch,
the chain that brings the bank's mean nearest its target, once the macros'
offsets hang on the tree (run cts-05).

In run candidate-03 (commit 0de6c95), the only full run with the two TTI
groups, the accept bank's worst pin lay 15.6 ps past its target on the
routed tree of the first ECO round, against the 15 ps allowed, since the
chain is chosen on the placement estimate (runs/candidate-03.rst). The two
rows are therefore left out of the table, as in release 1.1 (92af101). The
stage that realizes such a group (commits 19fe9ae and 0de6c95) is taken out
of the tree script again. A group can return once a run realizes it within
15 ps.

The merge-loop offset is left out. The merge registers have 247 ps of setup
slack at placement, so a late clock on them buys nothing and would cost
insertion delay and hold at FF.

The ``rx_capture`` offset was meant for the input hold of ``rx_data``. Its
minimum input delay is 0 ps from the mean arrival, and sign-off takes that
reference early and the capture register late, about 39 ps at FF before any
hold buffer. The 129 registers hang on some 34 leaf nets, so the offset
took 34 clusters of buffers, and these never settled. Each round of hanging
them again moved the tree nets that the macros hang on, and the macro
offsets ended 25 to 28 ps off their targets at the tree stage (run cts-04
and the first start of run candidate-01). The offset is left out, so the
``rx_data`` capture registers take no scheduled offset, and the ``rx_data``
inputs keep their hold buffers.

Port registers have no row in the table. The clock-tree stage finds them
itself: a register is a port register when a port other than a clock, a
scan control or ``core_rst_n`` reaches it, or it reaches such a port,
through logic alone. Once the tree and the scheduled offsets are built, each
port register that lies more than 25 ps from its clock's port-register mean
at the SS estimate is hung, in clusters by leaf net as the scheduled groups
are, at that mean, and settled with them through the hold repairs. The
stage writes each clock's port-register spread as built to
``4_cts_port_registers.rpt``. The sign-off limit of section 13 is 44.4 ps,
so the tolerance leaves about 19 ps for the change from the placement
estimate to the routed tree.

In run candidate-05 the stage found 469 core_clk port registers, whose worst
lay 41.5 ps after their mean at the SS estimate, and hung 18 of them in five
clusters. The worst then lay 24.4 ps before the mean at the estimate, and
sign-off read 20.2 ps at SS, 20.4 ps at TT and 20.7 ps at FF on the routed
tree. The 1,917 hclk port registers lay within 9.8 ps and were left alone.
In run candidate-06 the stage found 469 core_clk port registers, whose
worst lay 42.3 ps after their mean, and hung 12 of them. Sign-off read
27.5 ps at SS, 23.7 ps at TT and 23.4 ps at FF.

An offset is a chain of one to three buffers from a tree net to its
cluster. The chain's first buffer is placed at the tree net's driver and the
others at the cluster, so that the distance lies on the chain's own net. A
tree net whose driver lies more than 20 um from the cluster takes two stages
at least, so that the long wire drives a buffer input and not the 25 fF
clock pin of a macro.

Both rules come from run candidate-06. In its first start every buffer of a
chain stood at the cluster, and the tree net was drawn out to it. A chain
hung on a trunk then moved the flops' mean by up to 29 ps, the last
settling round hung every offset against a mean that the round itself
moved, and the macro offsets ended up to 32 ps off their targets at the tree
stage. In its second start the first buffer stood at the driver, and
single-stage chains drove up to 72 um of wire into the macros' clock pins.
On the routed tree the macro offsets came up to 30.2 ps off, against 10 ps at
the tree stage, and one BUFx2 gave four flops 85 ps of clock slew at TT.

The ECO rounds then trim the chains on the extracted wires
(``flow/eco_offsets.tcl``). A chain that lies more than 8 ps off its target
at SS, or whose flops see more than 70 ps of clock slew at SS (about 54 ps at
TT), takes the drives of its stages that bring it nearest its target, with
at most 70 ps at its flops and 150 ps at a macro's clock pin. A chain of port
registers keeps its arrival as its target.

Every offset is realized in the routed tree within 15 ps at SS, and the hold
that it costs at FF is repaired within the hold-buffer budget of section 13.
The realized offsets of run candidate-01 are listed below.

=================  ========  ==========  ==================
Group              Pins      Offset      Worst error at SS
=================  ========  ==========  ==================
``rowbuf_read``    8         -50 ps      +9.1 ps
``queue_read``     2         -50 ps      -4.7 ps
=================  ========  ==========  ==================

7.3 Modes
---------

The block has three modes. The static pins ``scan_mode`` and ``scan_en``
select them as listed below.

==========  =============  ===========  ===========================  ======================
Mode        ``scan_mode``  ``scan_en``  Clock of both trees          Clock gates
==========  =============  ===========  ===========================  ======================
func        0              0            ``core_clk`` and ``hclk``    follow their enables
shift       1              1            ``scan_clk``                 held open
capture     1              0            ``scan_clk``                 follow their enables
==========  =============  ===========  ===========================  ======================

In func the two clocks are asynchronous, and the paths between them are the
crossings of section 9. In shift and capture ``scan_clk`` drives both trees,
so the same paths are ordinary paths of one clock and are timed for setup
and hold. Every functional and scan port then has a budget of 2.0 ns each way
against ``scan_clk``. Each mode has its own SDC (``constraints/ohp_func.sdc``,
``ohp_shift.sdc`` and ``ohp_capture.sdc``). Run release-1.0 timed all three
modes.

8 Resets
========

8.1 Structure
-------------

Both resets are active low, and every flop has a synchronous reset or none.

* ``core_rst_n`` is asynchronous at the pin. ``ohp_reset_sync`` samples it
  with three flops on core_clk, and their output ``rst`` is the synchronous
  reset of every core flop.
* ``hresetn`` is the synchronous reset of the hclk domain and is used
  directly, because AMBA deasserts it on an hclk edge and a master may start
  a transfer in the first cycle after it. It is timed as an AHB-Lite input.

Each domain sees the other's reset through ``ohp_sync``, as section 9.3
describes. What the ports do during each reset is given in the Interface,
section 7.

8.2 Core reset alone
--------------------

``core_rst_n`` resets the core data path, the committed configuration (to the
reset values of the registers), the defects, the counters, the accepted TTI
and the slot good flags. The macros keep their contents, which are not used
because no slot is good. The hclk side keeps its shadow registers, snapshot
copies and interrupt state, shows the reset in STATUS, and ends commit and
snapshot accesses with ERROR. When the reset ends, the hclk side starts a
commit by itself (section 9.4), which restores the shadow's TIM_MODE along
with the rest of the configuration. dTIM stays clear until the first
acceptance after that.

After the reset the first valid word fills the aligner's window and the
second is row 0, word 0 of the flywheel (section 3.1). The egress follows the
ingress at once and carries AIS until rows written in frame reach slot R.

8.3 Fabric reset alone
----------------------

``hresetn`` returns every hclk register to its reset value, and the shadow
registers differ from the committed configuration from then on. The core
keeps its committed configuration, its counters and its traffic. A snapshot
in progress is taken whole or not at all, and the counts of one that is taken
are lost with the hclk registers, so software takes the counting interval in
progress as incomplete. No commit takes place. CONTROL then reads 0,
TIM_MODE included, while dTIM goes on with the committed mode until the next
commit. Section 9.2 gives the outcome for a commit that is in progress when
``hresetn`` is asserted.

8.4 Both resets
---------------

Both resets together bring every register to its reset value. They can be
released in either order. If the core leaves reset after the hclk side, the
automatic commit copies the reset values, which changes nothing.

8.5 Minimum lengths
-------------------

``core_rst_n`` must stay low for at least 32 core_clk cycles. Every core
flop, gated banks included, and every pipeline valid flag takes ``rst`` at
the first edge after it rises, so the core itself needs one cycle. The length
is set by the crossing, because ``rst`` must last until the hclk side has
seen it, cleared its request toggles, and the core's request synchronizers
show the cleared toggles. Otherwise the core could leave reset with a stale
request and take it for a commit. The steps are counted from the rise of
``rst``, with 500 ps for each crossing path (section 9.1).

=======  ===========================================================================================
Latest   Step
=======  ===========================================================================================
12.5 ns  the hclk side sees ``rst`` (crossing path, first hclk edge, one more edge if the first flop
         resolves late, second flop)
16.5 ns  the hclk side clears its request toggles at the next hclk edge
19.7 ns  the core's request synchronizers show the cleared toggles (crossing path and three core_clk
         edges)
=======  ===========================================================================================

``rst`` must therefore stay high for 19.7 ns, which is 23 core_clk cycles.
Its high time can fall one cycle short of the pin's low time, because the
first synchronizer flop may take either pin edge one cycle late, so the pin
needs 24 cycles. A pulse that long (21.3 ns) also spans more than two hclk
periods, so the hclk synchronizer cannot miss it. The minimum is set at 32
cycles (28.4 ns), which leaves 8 cycles of margin.

``hresetn`` must stay low for at least 4 hclk cycles. Counted from edge
*k*, the first hclk edge that samples it low, the steps are these:

#. At edge *k* every hclk flop takes the reset, the gated banks and the
   AHB-Lite address and data phase registers included, and the request
   toggles clear. ``hresetn`` reaches the gate enables in time, because it
   settles at least 2.0 ns before the edge.
#. The core samples the pin through its synchronizer. The pin settles at
   least 2.0 ns before edge *k*, and its path to the synchronizer (at most
   0.9 ns more, section 9.1) and three core_clk edges (2.7 ns) bring it into
   the core by *k* + 1.6 ns. The core clears its acknowledge toggles at the
   next core edge, by *k* + 2.5 ns.
#. The hclk acknowledge synchronizers take the cleared value at edges
   *k* + 1 and *k* + 2. Until edge *k* + 2 the second flop may still show the
   old acknowledge, which the hclk side would take for a new one if it were
   out of reset.

``hresetn`` must therefore be sampled low at edges *k* to *k* + 2, three
cycles. The minimum is set at 4 cycles, which leaves one cycle of margin.

9 Clock-domain crossings
========================

9.1 Crossing signals
--------------------

The signals below cross between core_clk and hclk. Every path between the
two clocks, into the first flop of a synchronizer or into a capture register
of held data, is held to 500 ps of datapath delay with clock latency
ignored, and has no hold check. Two changes one core_clk cycle apart (888.9
ps) then keep their order at the far side, with 389 ps to spare for skew and
the flop's aperture. The ``hresetn`` port reaches its core synchronizer
within 2,888.9 ps of its hclk edge, the AHB-Lite input budget plus one
core_clk period.

=============================  =========  ===========================================
Signal                         Direction  Method
=============================  =========  ===========================================
shadow registers (1,128 bits)  to core    held data under the commit handshake
TIM_MODE shadow (2 bits)       to core    held data under the commit handshake
counters and TTI (704 bits)    to hclk    held data under the snapshot handshake
commit and snapshot requests   to core    toggles through ``ohp_sync``
commit and snapshot acks       to hclk    toggles through ``ohp_sync``
defect levels, STATUS [7:0]    to hclk    one ``ohp_sync`` flop pair a bit
``rst``                        to hclk    ``ohp_sync``
``hresetn``                    to core    ``ohp_sync``
=============================  =========  ===========================================

9.2 Commit and snapshot handshakes
----------------------------------

A commit starts when the hclk side toggles its commit request. The core sees
the change through ``ohp_sync``, copies the held shadow registers into its
committed configuration at one edge, and toggles its acknowledge to match.
The hclk side sees the acknowledge through another ``ohp_sync`` and ends the
access. The shadow registers cannot change while the core copies them,
because a software commit holds the bus until the acknowledge returns and
shadow writes wait during the automatic commit.

The only other change is ``hresetn``, which resets the shadow registers. The
core copies the data at most four core_clk edges (3.6 ns) after the request
toggle reaches its synchronizer, while ``hresetn`` can change them no earlier
than the next hclk edge, 4.0 ns after the toggle. A commit that meets
``hresetn`` is therefore taken whole, or not at all when the core sees the
reset first. The 0.4 ns between the two does not cover every crossing delay,
so when ``hresetn`` is sampled low in the first hclk cycle of a commit's data
phase the committed configuration is not specified. The fabric must commit
again after ``hresetn`` in any case, to restore its shadow registers.

A snapshot works the same way in the other direction. The core copies its six
counters and the accepted TTI into held snapshot registers and restarts the
counters at one edge, then toggles its acknowledge. The hclk side copies the
held registers into COUNT0 to COUNT5 and TTI_ACCEPTED when it sees the
acknowledge. The held snapshot registers have no reset and load only at a
snapshot. They keep their data through a core reset that starts after the
acknowledge, so the hclk side does not copy data that a reset is changing.

9.3 Reset visibility
--------------------

While a side sees the other domain in reset, it holds its request or
acknowledge toggles and its copies of the other side's toggles at their reset
value and ignores edges. The outcome of a reset of one domain alone therefore
does not depend on how many commits and snapshots came before it. This works
only if each side sees the other's reset no later than the toggle changes
that the reset causes.

* ``hresetn`` clears the request toggles at the first hclk edge that samples
  it low. The pin reaches the core's synchronizer at least 1.1 ns before that
  edge, more than one core_clk cycle, so the core sees the reset no later
  than the cleared toggles. In a cycle in which it sees both, the reset
  wins.
* ``rst`` clears the acknowledge toggles one core_clk cycle after it rises.
  With both crossing paths held to 500 ps, the hclk side sees ``rst`` in the
  same cycle as the cleared acknowledge or earlier. In a cycle in which it
  sees both, the reset wins and a pending access ends with ERROR.

9.4 Automatic commit
--------------------

When the hclk side sees the core leave reset, it starts a commit by itself,
so the core takes the current shadow registers without software. Writes that
could change the held data wait while this commit is pending, and a new core
reset drops it and starts it again when that reset ends. The rules seen at
the bus are given in the Interface, sections 6.2 and 8.

10 Floorplan
============

10.1 Outline
------------

The core is a rectangle near 1.3:1, wider than tall, at 54% starting
utilization. Utilization is counted as the synthesized standard-cell area,
taps aside, plus the macro area over the core area. The outline is derived
below from the netlist of run release-1.0 and is now fixed at these figures.

================================  ==========================  ============
Item                              Arithmetic                  Value
================================  ==========================  ============
Row-buffer macros                 8 x 16.72 x 42.0            5,617.9 um2
Queue macros                      2 x 8.36 x 42.0             702.2 um2
Standard cells                    synthesis, run release-1.0  5,060.1 um2
Cells and macros                  5,060.1 + 6,320.2           11,380.3 um2
Core area at 54%                  11,380.3 / 0.54             21,074.6 um2
Width at 1.3:1                    sqrt(1.3 x 21,074.6)        165.52 um
Height                            21,074.6 / 165.51           127.33 um
Core on the site and row grid     3,065 sites x 472 rows      165.51 x 127.44 um
Core area                         165.51 x 127.44             21,092.6 um2
Utilization at floorplan          11,380.3 / 21,092.6         54.0%
Die, 2.16 um margin on each side  169.83 x 131.76             aspect 1.289
Utilization routed                cells and macros, taps in   61.2%
================================  ==========================  ============

The width is snapped to the 0.054 um site and the height to the 0.27 um row.
The margin is a multiple of both the row height and the M4 pitch, so rows
and macro pins share one grid from the die origin. The routed utilization
is that of run release-1.0, with the clock trees and hold buffers placed.

The floorplan stage takes the outline as fixed. It prints the starting
utilization of the netlist at that outline and stops when it lies outside
50% to 56%, so that a resynthesis cannot move the outline or the pins that
are placed from it.

10.2 Centre
-----------

The macros form one block in the centre. In each row-buffer pair the ``lo``
macro is mirrored (MY) and the ``hi`` macro is at R0, so their pin edges face
a shared channel. The two queue macros face each other the same way at the
north end of the gap between the two pair columns, and the engine lanes are
placed below them in that gap. Each channel is sized from its pins. Half of
the M3 and M5 tracks in it (0.5 x (1/0.036 + 1/0.048) = 24.3 a micron) are
given to the pins' nets, and the rest to the grid, vias and repair buffers.
Every macro edge without pins keeps a 1.08 um halo (four rows).

===============  ======================================  ==========
Item             Arithmetic                              Value (um)
===============  ======================================  ==========
Pair channel     278 pins / 24.3                         11.45
Queue channel    150 pins / 24.3                         6.21
Pair             16.72 + 11.45 + 16.72                   44.93
Column gap       1.08 + 8.36 + 6.21 + 8.36 + 1.08        25.11
Block width      2 x 44.93 + 25.11                       114.97
Block height     2 x 42.0 + 1.08                         85.08
===============  ======================================  ==========

Widths are rounded up to the site grid. The two rows of pairs share one
halo, because their 16.72 um edges carry no pins. Slots 0 and 1 take the
west column and slots 2 and 3 the east one, slot 0 and slot 2 in the south
row. Macro origins lie on the site grid in x and on a 2.16 um grid in y, so
every macro pin lands on a track.

10.3 Bands
----------

The bands take what the centre leaves of the 165.51 x 127.44 um core, less
one halo on each side of the block. The free width (165.51 - 114.97 - 2 x
1.08 = 48.38 um) is shared between the west and east bands, and the free
height (127.44 - 85.08 - 2 x 1.08 = 40.20 um) between the south band and the
north strip, in proportion to the synthesized area of the units placed
there. The monitor checks the corrected stream beside the regenerator and
keeps its counters and TTI banks in the south, so its area counts half to
each of those bands. The sizes below are those of run release-1.0, after the
block's origin is snapped to its grid.

===========  ==========  ====================================================================
Region       Size (um)   Contents
===========  ==========  ====================================================================
West band    26.0 wide   aligner, input registers at the west edge
East band    22.4 wide   regenerator, monitor after correction, output registers at the east
                         edge
South band   35.6 tall   register files, crossings, monitor counters and TTI banks, companion
                         sideband, clock and scan ports
North strip  4.6 tall    row-buffer and queue logic, raw-row output registers, correction
                         capture registers
===========  ==========  ====================================================================

10.4 Macros, pins and layers
----------------------------

Macros use R0 and MY only, sit on the placement grid, are fixed, and keep
the halos and channels of section 10.2. Global placement keeps out of the
pin channels through soft blockages, so legalization can still put repair
buffers there. The macros block M1 to M4, so buses across the centre run on
M5 to M7, with M6 the only horizontal layer over the macros. Pins are on M4
on the west and east edges and on M5 on the north and south edges, grouped
in bus order (Dietikon-OHP Integration Notes, section 4). The floorplan and
placement scripts find objects by query.

10.5 Slew and fanout
--------------------

The kit's Liberty allows a transition of 320 ps on every pin, the last point
of its input-slew tables (5 to 320 ps). Data nets are held to 160 ps, the
tables' next point, so that every delay is read inside a table and not at
its edge. That is 18% of the core_clk period. The fanout limit follows from
it. At SS a ``BUFx4`` reaches 160 ps at about 52 fF, and one load, an x1
input of about 0.55 fF with its share of wire, comes to about 1.5 fF, so a
mid-size driver carries 32 loads within the slew limit. The table below
gives the limits.

=============  ========  ==========================================
Limit          Value     Applies to
=============  ========  ==========================================
Transition     160 ps    every pin of the block, in every mode
Fanout         32        every net of the block, in every mode
Clock slew     60 ps     register clock pins at TT (section 7.1)
=============  ========  ==========================================

Both limits stand in the SDC, and sign-off holds the design to them. The
flow repairs to them from detail placement on. Each tie load gets a tie cell
of its own beside it, because a tie cell that drives distant pins puts a
slow edge on them. Run candidate-01 gives a worst data slew of 159.5 ps at
SS, on a buffer of the row-buffer macros' clock offset, 130.5 ps at TT and
123.4 ps at FF in every mode, and a worst fanout of 32. Release 1.0 had
318.8 ps at FF and a net of 122 loads.

11 Power grid
=============

VDD and VSS run as M1 and M2 followpins, M5 and M6 straps, and M7 straps that
are the block's supply pins, where the chip grid on M8 and M9 lands. The M4
rails of the macros join M5 through macro grids. Signal routing uses M1 to
M7. The straps are listed below.

=======  ==========  ========  ===========
Layer    Width (um)  Pitch     Offset (um)
=======  ==========  ========  ===========
M5       0.120       5.40 um   0.300
M6       0.288       5.40 um   0.513
M7       0.544       10.80 um  2.000
=======  ==========  ========  ===========

The static drop on each rail is at most 3% of 0.7 V, 21 mV, measured from the
M7 pins. The analysis takes the power of the workload run from the Liberty
of every cell and macro, and adds 3.5 mW for each 256x64 macro and 2 mW for
each 256x32 macro, 32 mW for the ten. These macro figures are the power
assumed for the static IR-drop analysis, not a power budget. The drop of the
chip grid above M7 adds to the block's and is budgeted at the chip level.

Run release-1.0 gave a worst static drop of 8.75 mV (1.25%) on VDD and
8.36 mV (1.19%) on VSS at 81.3 mW, the workload's power at TT with the
assumed macro power added. Of that, the macros' typical Liberty gives
32.0 mW and the assumption adds 32 mW, 64.0 mW for the ten. Both power
figures and the drop rest on the macros' typical view and are estimates.

12 Scan
=======

The design is full scan. A project script replaces each flop with a scan
flop (``SDFHx1``) of the same threshold voltage, because the flow's
replacement fails on ASAP7. Eight chains are stitched after global
placement, six on core_clk and two on hclk, so that no chain crosses a
domain and none needs a lockup latch. Eight ports over 8,568 flops allow
1,071 flops a chain. The chains are listed below.

=========  ==========  ==============  ==================================================================================
Chain      Domain      Flops           Ports
=========  ==========  ==============  ==================================================================================
0 to 5     core_clk    1,105 or 1,106  ``scan_in[0]`` to ``scan_in[5]``, ``scan_out[0]`` to ``scan_out[5]``
6 and 7    hclk        968             ``scan_in[6]``, ``scan_in[7]``, ``scan_out[6]``, ``scan_out[7]``
=========  ==========  ==============  ==================================================================================

Each chain is ordered by clock-gate bank. A bank is the set of flops on one
clock net before the tree is built, which is the output of a clock gate or,
for the free flops, the output of the clock mux. Flops of a skew-schedule
group (section 7.2) would form a bank of their own, but the schedule now
offsets macros only. The core_clk domain has 18 banks and the hclk domain
34. The tree builder gives each bank a subtree of
its own, so a scan link between two banks meets the difference between two
subtrees and the derate on their unshared part. A link inside a bank shares
most of its clock path, and common path pessimism removal takes the derate
off it. The flops of a domain are therefore taken bank by bank, each bank in
one run and the nearest bank next, starting beside the scan ports. Inside a
bank the flops are taken in rows of alternating direction, with a row height
set by the bank's density. The order is then cut into chains of equal
length. In run candidate-01 the chains cross between banks 50 times in all,
where the chains of release 1.0, stitched by location, joined different
clock gates on 2,689 of their 8,560 links.

No chain crosses a domain or ends on the first flop of a synchronizer. A
first flop is one whose D input comes from a port or from a flop of the
other clock through buffers and inverters only, and whose output feeds one
register. The design has 15 of them. The RTL ties ``scan_out`` low until the
chains are stitched.

The three modes of section 7.3 apply as follows:

* In func, ``scan_mode`` and ``scan_en`` are low, and the chains are
  functional registers on their own clocks.
* In shift, ``scan_mode`` selects ``scan_clk`` for both domains, and
  ``scan_en`` shifts the chains and holds every clock gate open.
* In capture, ``scan_mode`` stays high and ``scan_en`` is low. Both trees
  run on ``scan_clk``, the flops take their D input, and each clock gate
  follows its enable.

13 Budgets
==========

The figures below hold at the slow corner (SS, 0.63 V, 100 C) with 5% OCV on
cells and nets. Hold is checked at SS and FF. The uncertainty on core_clk is
25 ps for setup and 10 ps for hold, and on hclk 120 ps for setup.

=============================  ================================  ========
Path or figure                 Arithmetic                        Budget
=============================  ================================  ========
core_clk period                1 / 1.125 GHz                     888.9 ps
hclk period                    1 / 250 MHz                       4.0 ns
Row-buffer read access         218 ps x 1.10 derate              240 ps
Correction input               888.9 - 580 - 25                  284 ps
Raw-row output                 888.9 - 580 - 25                  284 ps
Gearbox input                  888.9 - 360 - 25                  504 ps
Encoder output                 888.9 - 400 - 25                  464 ps
Companion, both ways           888.9 - 450 - 25                  414 ps
AHB-Lite, both ways            4000 - 2000 - 120                 1880 ps
core_clk insertion delay       scheduled offsets included        350 ps
Skew                           flops without an offset           80 ps
Hold buffers                   share of standard-cell area       8%
SLVT cells                     share of cells, LVT unrestricted  35%
Static IR drop                 3% of 0.7 V, each rail            21 mV
=============================  ================================  ========

The row-buffer read leaves 888.9 - 25 - 240 = 624 ps after the derated
access for slot select, byte select, XOR and setup into the merge register or
the regenerator's first register. The whole path is estimated at about 550
ps, so the early macro clock of section 7.2 is not needed for it.

The correction input budget runs from the pin to the capture register in the
north strip, and the path needs about 60 ps of it. The raw-row output budget
runs from the clock arrival at the output register to the pin. Every port
budget is counted from the mean core_clk arrival at the block's registers,
since the neighbours share the clock and the chip balances their arrival to
the block's.

The port registers of each clock must lie within 5% of its period of their
mean arrival, 44.4 ps on core_clk at every corner. The tree builder can
feed a far corner's leaves through one long-wire buffer, which leaves every
register there late, and the hold repair would then buffer the port paths
of those registers for the late clock. The clock-tree stage therefore hangs
each port register that lies more than 25 ps from its clock's port-register
mean on an offset at that mean before the first hold repair (section 7.2).

Placed timing at SS with scan flops, clock gates, OCV and uncertainty must
come within 5% of the period (44 ps of negative slack) before the flow goes
on to the clock tree. Longer paths are fixed in the RTL. Run place-01
(commit f4b979b) gives these figures at SS with 5% OCV and ideal clocks.

=======================  ===================================  ========
Stage                    Path                                 Slack
=======================  ===================================  ========
Placement                worst path (TNS 0)                   +17.7 ps
Trial global route       row-buffer macro write-data select   -43.9 ps
Trial global route       monitor counters                     +7 ps
=======================  ===================================  ========

The row-buffer select is taken from registered state (section 4), at one
cycle of raw-row and egress latency, and the counter step is registered
(section 3.2).

The routed layout of run candidate-01 (``7_eco``), with parasitics extracted
from it and 5% OCV, gives the worst slack below. TNS is 0 in every mode and
corner.

=============  ==========  ==========  ==========
Check          SS          TT          FF
=============  ==========  ==========  ==========
func setup     +60.9 ps    +122.6 ps   +157.7 ps
func hold      +27.8 ps    +14.5 ps    +6.9 ps
shift setup    +507.0 ps   +603.8 ps   +656.0 ps
shift hold     +24.5 ps    +14.5 ps    +6.9 ps
capture setup  +507.0 ps   +603.8 ps   +656.0 ps
capture hold   +24.5 ps    +14.5 ps    +6.9 ps
=============  ==========  ==========  ==========

The other budgets of the table above stand as follows in the same run.

=============================  ==================================  ========
Figure                         candidate-01                        Budget
=============================  ==================================  ========
core_clk insertion delay       315.9 ps                            350 ps
Skew, flops without an offset  61.5 ps (core_clk), 24.1 ps (hclk)  80 ps
Hold buffers                   3.40% (3,027 buffers)               8%
SLVT cells                     3.4% (1,422 of 42,353)              35%
Static IR drop                 10.8 mV VDD, 9.1 mV VSS             21 mV
=============================  ==================================  ========

The worst hold at FF is +6.9 ps in each of the three modes, on the same
snapshot path. The IR drop is that of run candidate-02, which repeated
candidate-01 with the delay buffer on the hclk mux's ``scan_clk`` input on
its supplies and signs release 1.1 off (10.82 mV VDD, 9.12 mV VSS, the
figures of candidate-01's connected copy). Every figure that rests on a
macro path is an estimate (section 6).

14 Verification
===============

The specification and a transaction-level reference model in SystemVerilog
come before the RTL. The self-checking testbench is written from this
specification and the Interface, apart from the RTL, and checks the egress, the raw-row stream, the counters and the registers
against the model. Every run sends scrambled frames. The decoder stand-in
returns the corrections of the injected errors, marks a codeword with more
than eight errors uncorrectable, delivers at the deadline with up to 64
corrections a half, and can reorder, delay and mistag corrections. The
twelve runs take less than 40 s together.

===================  ===============================================================================
Run                  Covers
===================  ===============================================================================
``workload``         full frames with a valid word in every cycle, printing the ``words_per_kcycle``
                     figure (egress words for each 1000 cycles over whole frames in steady state)
                     and writing the activity for power, and four descrambled words compared byte
                     for byte with the sent frame. Every run first checks the model's keystream
                     against the first 20 bytes that ITU-T G.709 gives
``acquire``          acquisition at each of the 128 offsets within the bound of section 3.1, OOF,
                     LOF, MFAS errors and LOM, an MFAS jump in frame after which IM returns at the
                     second matching frame, with exactly eight egress rows of AIS for dLOM set
                     and cleared after one frame, realignment with corrections in flight, loss of
                     signal, one-word slips whose realignment follows the third frame start in
                     OOF, across which dLOF and dLOM hold their persistence, and two slips of
                     hundreds of words after an IF whose FAS had a copy at a higher offset in the
                     next word, each realigned at exactly the word that section 3.1 gives
``defects``          BDI, IAE, BIAE and AIS set and cleared at several persistence settings, STATUS
                     and IRQ_STATUS, and PN-11 whose check has 255 ones in every 64 words, which
                     is AIS, and 256, which is not, with the ones on every check bit of the word
``tti``              TTI acceptance for match counts 0 and 3, and dTIM with and without
                     TIM_ENABLE, match count 1, each TIM_MODE with a SAPI, a DAPI and a two-sided
                     mismatch and a match, mode commits between acceptances
                     with STATUS, IRQ_STATUS, AIS and ``cmp_bdi_out`` checked across them, and a
                     core reset and an hresetn with TIM_MODE nonzero
``decoder_limits``   64 corrections a half on distinct words in successive rows with the done at the
                     deadline, corrections on one word at every spacing of fold and interlock
``decoder_faults``   every violation of the Interface, section 3.4, and corrections sent before
                     their codeword is marked uncorrectable
``maintenance``      LCK, OCI and FORCE_AIS with their priority, commits in mid-frame, the companion
                     sideband, regenerated FAS, MFAS, TTI and BIP-8
``registers``        every register's reset value and access, unmapped addresses, hsize, W1C against
                     a new event, irq, a read behind a write, address phases held by a second
                     slave's wait states, IDLE and BUSY with hsel high, and the six bits of CONTROL
``reset_core``       core_rst_n alone in mid-traffic after odd and even counts of commits and
                     snapshots and in each cycle of both handshakes, the automatic commit with
                     shadow writes waiting
``reset_fabric``     hresetn alone in mid-traffic after odd and even counts and in each cycle of both
                     handshakes
``reset_both``       both resets together in each cycle of both handshakes
``low_rate``         OTU1 at 2% valid cycles with long gaps, one isolated correction a row at a low
                     error rate, loss of signal, and a decoder that answers at 5% valid cycles from
                     3 cycles after a row's word 254, before the next row starts
===================  ===============================================================================

The three reset runs start from random flop contents, hold each reset for
exactly its minimum length, and make an access in the first cycle after it
ends.

Three more simulations cover reset, scan and the aligner's dwell:

* A short four-state simulation in Icarus (``scripts/xcheck_reset.sh``)
  starts with every flop unknown, applies both resets at their minimum
  lengths, and fails if any control output (``tx_valid``, ``tx_sor``,
  ``tx_sof``, ``tx_ais``, ``dec_raw_valid``, ``cmp_valid_out``,
  ``hreadyout``, ``hresp``, ``irq``) or any macro enable is unknown after
  reset.
* A scan shift simulation of the routed netlist in Icarus
  (``scripts/scan_shift_sim.sh``) traces the eight chains in the database,
  shifts a pseudo-random pattern through each at ``scan_clk`` with
  ``scan_mode`` and ``scan_en`` high, and fails on any bit that arrives
  wrong or unknown at ``scan_out``. With ``SCAN_BREAK`` set it cuts one
  chain in the middle and must fail.
* A bench of the frame aligner at ``POSITIONS`` = 32 in Icarus
  (``scripts/dwell_check.sh``) puts a false FAS of group 0 at word *q* and
  the real FAS of group 1 at *q* + 2040 to *q* + 2044, and checks the word
  of IF against section 3.1 (*q* + 3061 for a FAS at *q* + 2041). The
  sign-off bench runs the block as built, with one offset group, where the
  dwell never moves the search. With the dwell held during presync
  (``tests/cases/fas_search_held_dwell.patch``) it must fail.

The bench is also built on copies of the RTL with known faults, each a
patch in ``tests/cases`` listed in ``tests/cases/bench_faults.txt`` with
the run that shows it and the text of that run's first mismatch
(``scripts/bench_faults.sh``). The run must pass on the RTL and fail on
the copy. With a patch that changes only a comment
(``tests/cases/bench_faults_bad.txt``) the check must fail.

Sign-off runs the testbench on the RTL and the netlists with coverage and
mutants, and checks equivalence, clock-domain crossings, timing, the
physical design and IR drop. The results are kept in the run table in
``runs/``.

15 Sizing
=========

``POSITIONS`` must divide 128, so 32, 64 and 128 are the accepted values. It
sets the acquisition time of section 3.1 and the size of the FAS search.

==========  ===============================  ===================
POSITIONS   Offset groups                    Acquisition, frames
==========  ===============================  ===================
128         1                                3
64          2                                4
32          4                                6
==========  ===============================  ===================

The synthesis and placement of run release-1.0 give the figures below with
``POSITIONS`` at 128. The placed counts are those of detailed placement,
before the clock trees and hold repair.

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
Synthesized cells (Yosys)              35,614
Synthesized area                       5,060.1 um2 of standard cells plus
                                       6,320.2 um2 of macros
Placed standard cells, taps aside      35,089
Placed logic cells                     20,976
Placed buffers and inverters           5,494
Placed scan flops (``SDFHx1``)         8,568
Placed clock gates                     50
Placed tie cells                       1
Placed tap cells                       4,154
Placed macros                          10
Threshold voltage of placed cells      100% LVT
=====================================  ====================================

The routed layout of the same run holds the figures below.

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
Cells, buffers and ties included       42,947
Cells without buffers and ties         33,021
Hold buffers                           6,008
Standard-cell area                     6,461.8 um2
SLVT cells                             1,424 (3.3%)
=====================================  ====================================

``POSITIONS`` stays at its maximum of 128, because even at 128 the count
falls short of the 49,000 standard cells that the requirements name. The
planned size is therefore corrected to about 35,000 standard cells from
synthesis, taps aside, and the design is not padded to reach the larger
figure. The first synthesis, before the RTL freeze, gave 35,027 cells (run
place-01).

16 RTL freeze
=============

The RTL under ``rtl/`` is frozen at commit 888b17f, the last change to it
and the RTL of the first full pass from placement to GDS (runs droute-01
and signoff-01). A
later change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, and is listed in this section with that reason and the run
that showed it. Changes to synthesis settings, constraints and the physical
flow are not RTL changes; they are recorded in ``runs/``.

The RTL changes since the freeze are listed below.

``ohp_ahb_regs``, state register of the AHB-Lite data phase
  The register ``state`` carries the attribute ``fsm_encoding = "none"``.
  Reason: the rtl group of run signoff-01 found no netlist registers that
  pair with ``hreadyout`` and ``hresp``, because Yosys's ``fsm`` pass had
  re-encoded the state machine and taken both registered outputs into its
  new state bits. The attribute keeps this one state machine as written and
  changes no behaviour; the bench runs on it in every CI run. With it, the
  rtl group passed 6 of 6 items on the placed database of run cts-03, and
  the tree stage needed the fix recorded there.

``ohp_ahb_regs``, ``ohp_core_regs``, ``ohp_mon_tti``, ``ohp_section_monitor``, TIM_MODE
  CONTROL[5:4] selects the dTIM comparison (section 3.2). Reason: the
  detection modes of ITU-T G.798, clause 6.2.2.1, for networks that provision
  only one of SAPI and DAPI. The field is held in registers of its own
  (``cfg_bus_tim_mode``, ``cfg_tim_mode``), so that ``cfg_bus`` keeps its
  width and bit positions.

``ohp_descrambler``, feedback taps
  The keystream feeds back stages 16, 12, 3 and 1 (section 2.2). Reason: the
  taps were those of the reciprocal polynomial, which removes the sequence
  FF FF 0F 09 F6 36 in place of FF FF 4E 91 05 D2, so every byte after the
  first 16 keystream bits was wrong. The reference model shared the fault;
  its table is now checked against the standard's first 20 bytes.

``ohp_row_buffer``, ``ohp_corr_queue``, acceptance window
  A row takes its corrections and done from the cycle after its word 254 is
  written (sections 4 and 5.1). Reason: a decoder that answered before the
  next row started, as the Interface, section 3.3, allows, lost every
  correction at low rates, and each counted as a decoder fault.

``ohp_fas_search``, resumed dwell
  After a failed presync the fresh dwell counts the valid words already in
  the search pipeline (section 3.1). Reason: the resumed dwell lasted 1,023
  valid words, so a FAS in the next group's first three words was missed and
  alignment came a frame late.

``ohp_align_defects``, persistence compares
  The dLOF and dLOM limit compares are made for the count and state that
  the current frame or multiframe start leaves behind. Reason: a
  realignment's frame start one cycle after the flywheel's used a compare
  made before the previous start, and dLOF was cleared one cycle after it
  was set.

``ohp_align_fsm``, hunt after OOF
  No hunt hit is taken in the first cycle of OOF (section 3.1). Reason: the
  search runs on a clock that is gated in frame, and its hit registers keep
  the compare made in the cycle after IF. The flush that clears them is
  registered, so in the first cycle of OOF the state machine could start a
  presync on that compare, made many frames earlier. A pattern equal to the
  FAS in the word after the confirmed FAS word then delayed the realignment
  after OOF by one frame at ``POSITIONS`` = 128. The other clock gates of the
  block feed registers that hold state or data with a valid flag on the free
  clock, or whose gate stays open while any of their valid flags is set, so
  none shows a held event when it opens.

The last five have tests that fail on the RTL before the change (section 14,
runs bench-02 and bench-03).

17 TIM detection mode ECO
=========================

TIM_MODE (section 3.2 and the Interface, section 6.4) was first built as an
ECO on release 1.1's routed database, with the RTL, bench and scripts of
release 1.1 left as they were. Release 1.2 carries TIM_MODE in ``rtl/`` and
``tb/`` together with the four changes of section 16, and is laid out by a
full run of the flow. The ECO stage, its patch and its sign-off
configuration stay in the tree outside make and CI. They run at commit
23c8f74, where ``make tim-mode`` applies ``eco/tim_mode.patch`` to release
1.1's sources and patches the database that make rebuilds from them. This
section describes that stage.

17.1 Patch
----------

``eco/tim_mode.patch`` changes ``rtl/`` and ``tb/``, and make applies it to
a copy under ``build/tim_mode/src``. Every existing register keeps its name
and width, and the new field is held in registers of its own, so that the
shadow bus ``cfg_bus`` keeps its 1,128 bits and their positions. The
registers of the change are listed below.

=====================================  ===========  ==============================================
Register (netlist name)                Clock        Function
=====================================  ===========  ==============================================
``cfg_bus_tim_mode[1:0]``              hclk         TIM_MODE shadow, written with CONTROL
``cfg_tim_mode[1:0]``                  core_clk     committed TIM_MODE, loaded with the commit
``d_tim``                              core_clk     takes the mode's result at each acceptance
``hrdata[5:4]``                        hclk         CONTROL reads TIM_MODE in these bits
=====================================  ===========  ==============================================

The committed mode is an ``ohp_reg_bank`` of two bits with the commit's
load, so its clock gate has the same enable as the committed
configuration's. The ECO therefore puts the two flops on that gate's tree
and adds no clock gate. The shadow bits are written with CONTROL's other
bits and sit on the ungated hclk tree with them.

17.2 ECO stage
--------------

``flow/tim_mode.sh`` (make target ``tim-mode``) starts from
``build/ohp/7_eco.odb``, release 1.1's final database as make rebuilds it,
and writes ``build/tim_mode/7_eco.*``.

1. The patched RTL is synthesized with ``flow/synth.tcl``, unchanged, into
   ``build/tim_mode/1_synth.v``.
2. ``flow/eco_patch.py`` simulates both netlists on the same 18,432
   patterns (half of them drawn sparse, so that wide AND and OR cones are
   not constant), with the registers, ports and macro outputs as inputs.
   A register whose next state differs, or that is new, gets the cone of
   the resynthesized netlist, cut at every net whose function the routed
   netlist already has. A net is reused only where both its values occur
   on at least 64 patterns, and only where no net of another source shares
   its signature: two functions that the patterns do not tell apart, such
   as the TTI words' gate enables (the fabric reset or a rare write
   decode), share one. Of several nets of one source, one that logic
   drives is taken, then a buffer output that logic reads, and an input
   port's own net never, since it reaches only the port's input and hold
   buffers. The gates left without loads are swept. A second simulation on
   other patterns compares every register and output of the patched
   netlist with the resynthesized one. Then the next state of every new and
   changed register is proved against the resynthesized netlist's, as a
   miter of the two cones over shared leaves, by Yosys's SAT solver. A
   counterexample is added to the patterns and the patch is made again, up
   to 40 times, and the stage stops without a proof. Sign-off proves the
   whole layout's equivalence again.
3. A new flop is a scan flop on the leaf clock net of the nearest flop of
   its bank (the same clock gate, or the ungated tree of its clock), and
   is stitched into that flop's chain just after it.
4. ``flow/tim_mode.tcl`` places the new cells at the centre of their pins
   and legalizes them with every start cell locked, after a global route
   that gives every net its guide. It then repairs slew and fanout with
   every start cell and every unchanged net dont_touch, so that a reused
   net that reaches a new load far from its driver is buffered and no start
   cell is sized (a sized cell is moved by the legalization). The flags are
   cleared before the next step.
5. ``flow/eco_repair.tcl`` repairs the three modes, one a session, at the
   6 ps that release 1.1's last round held. The new and rewired nets are
   estimated from their placement, and every other net keeps its
   extraction, also the routed nets that only gained a load, whose
   placement estimate is a fraction of their extraction.
6. ``flow/eco_route.tcl`` routes the changed nets incrementally, with the
   nets whose wiring meets a pin of the changed cells away from its access
   points (``flow/eco_neighbours.py``), and then fills, extracts and
   streams the GDS.
7. Release 1.1's timing and hold rounds run on the result, each a repair
   session a mode (``flow/eco_repair.tcl``) and a route of its changes as
   in step 6, until a round changes nothing. They hold 6 ps from the first
   round and estimate changed nets from their placement, as release 1.1's
   later rounds do. ``flow/eco.sh`` itself cannot run here, since its
   first round estimates from the global route, and on this database
   repair_design stopped on a net whose global route reached one of its
   two pins (RSZ-0074, run tim-mode-07). The start database is release
   1.1's converged result, whose last round held 6 ps, so the rounds repair
   the patch's paths and leave release 1.1's endpoints between 6 and 8 ps
   as they were signed off.

The base's scripts in steps 5 to 7 run unchanged in a work folder whose
``build/ohp`` holds the patched database, and whose RTL, bench and design
file are the patched ones. The views, own checks and read-back of the ECO
run there too.

The new flops lengthen two chains by two flops each, one on core_clk and
one on hclk. Each chain gains two inversions, so its parity is unchanged,
and it crosses no new bank boundary. The chains and lengths of the ECO's
layout are given in the Integration notes.

17.3 Targets
------------

The targets of the ECO are derived from the resynthesized difference that
step 2 reports before anything is placed, given below.

============================================  =======
Figure of the patch (``tim_mode_patch.rpt``)  Count
============================================  =======
registers added                               4
registers whose next state changed            3
cells added (196 gates, 4 scan flops)         200
cells swept                                   191
routed nets reused as cone inputs             421
connections of start cells changed            5
nets changed (new, rewired or removed)        883
============================================  =======

The patch adds six scan links, into and out of each pair of new flops,
each between two flops less than 2 um apart, so each may need hold buffers
in the shift mode. The targets below are goals of the ECO's
sign-off configuration.

==================  ========  ==========================================================
Figure              Target    Derivation
==================  ========  ==========================================================
``cells_moved``     0         every start cell is locked while the new cells are placed
``cells_added``     at most   the patch's 200 cells, two hold buffers on each of the
                    220       six new scan links, and ten buffers for the repair of
                              the 421 reused nets, each of which gains loads
``cells_removed``   at most   the 191 swept cells, since no repair removes a cell
                    191
``nets_rerouted``   at most   the patch's 883 nets and half as many again, for the nets
                    1,330     on the changed cells taken up for pin access, the nets
                              of the repair and the neighbours that the router moves
                              (276 beyond the 4,808 nets given in release 1.1's ECO
                              route)
==================  ========  ==========================================================
