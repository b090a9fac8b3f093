==========================
Dietikon-OHP Design Review
==========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding below gives its failing
case, its severity, the fix now in the specification and the run that covers
it. Rows C1 to C4 are later cases that changed the architecture.

+-----+------------------------------------------------------------+----------+------------------------------------------------------+------------------------------+
| No. | Failing case                                               | Severity | Fix                                                  | Covered by                   |
+=====+============================================================+==========+======================================================+==============================+
| R1  | A row with one correction emptied the lane's queue at its  | serious  | Lane gate open while its queue is not empty or a     | +test=low_rate, four-state   |
|     | read, the gate closed, and the merge and write-back never  |          | stage holds a valid entry, and each domain's reset   | reset simulation             |
|     | ran, so a false BIP-8 fault was counted. During reset      |          | ORed into every gate enable.                         | (scripts/xcheck_reset.sh)    |
|     | nothing opened the gates, so gated flops came up unknown.  |          |                                                      |                              |
+-----+------------------------------------------------------------+----------+------------------------------------------------------+------------------------------+
| R2  | With 128 corrections on distinct words at the end of C1,   | serious  | One queue macro and one lane for each macro half,    | +test=decoder_limits         |
|     | one queue macro took a write every cycle and the 256 macro |          | 197 cycles at worst in C2 (Specification, section    |                              |
|     | accesses ran to cycle 257 of C2, past the regenerator's    |          | 5.4).                                                |                              |
|     | takeover at 255.                                           |          |                                                      |                              |
+-----+------------------------------------------------------------+----------+------------------------------------------------------+------------------------------+
| R3  | With 40 um side bands the two pair columns left 0.12 um of | serious  | Queue macros as a facing pair in the gap between the | run place-01 and             |
|     | the centre for halos and the engine, and queue macros      |          | pair columns, channels sized from the pin counts,    | scripts/check_floorplan.py:  |
|     | stacked above the pairs left 6 um of height for the south  |          | engine below the queue macros, bands derived from    | 53 items pass. The check was |
|     | band.                                                      |          | the synthesized area (Specification, section 10).    | seen failing on a database   |
|     |                                                            |          |                                                      | with a queue macro turned    |
|     |                                                            |          |                                                      | R180, rx_data[5] on the east |
|     |                                                            |          |                                                      | edge and chain 0 fed from an |
|     |                                                            |          |                                                      | hclk flop (9 misses, exit    |
|     |                                                            |          |                                                      | 1).                          |
+-----+------------------------------------------------------------+----------+------------------------------------------------------+------------------------------+
| R4  | hresetn through a two-flop synchronizer kept the hclk side | serious  | hresetn used directly as the synchronous reset of    | +test=reset_fabric           |
|     | in reset for two edges, so a transfer in the first cycle   |          | the hclk domain and timed as an AHB-Lite input.      |                              |
|     | after it got OKAY from the reset value of hreadyout and    |          |                                                      |                              |
|     | was lost.                                                  |          |                                                      |                              |
+-----+------------------------------------------------------------+----------+------------------------------------------------------+------------------------------+
| R5  | After an odd number of commits, hresetn alone returned the | serious  | Each side sees the other's reset through a           | +test=reset_fabric and       |
|     | request toggle to 0 and the core committed the default     |          | synchronizer and holds its toggles and copies at     | +test=reset_core, after odd  |
|     | configuration in mid-frame. After an even number nothing   |          | reset while it lasts (Specification, section 9.3).   | and even counts              |
|     | happened, and core_rst_n did the same to snapshots.        |          |                                                      |                              |
+-----+------------------------------------------------------------+----------+------------------------------------------------------+------------------------------+
| R6  | The hclk side learns of a core reset 4 to 8 ns after it    | serious  | Commit and snapshot wait for the acknowledge and end | +test=reset_core, a commit   |
|     | starts, and a snapshot in that window got OKAY although    |          | with ERROR if the core reset is seen first. Crossing | and a snapshot started in    |
|     | the core never served it.                                  |          | paths are held to 500 ps so that the reset is seen   | each cycle around core reset |
|     |                                                            |          | no later than the acknowledge change it causes, and  |                              |
|     |                                                            |          | the held snapshot registers keep their data through  |                              |
|     |                                                            |          | a core reset (Specification, section 9).             |                              |
+-----+------------------------------------------------------------+----------+------------------------------------------------------+------------------------------+
| R7  | A decoder using its whole row period delivered the last    | minor    | Deadline stated at the pins (Interface, section      | +test=decoder_limits         |
|     | correction and done as the row entered C2, so they reached |          | 3.3), and corrections accepted in C1 and C2.         |                              |
|     | the queue two cycles into C2 and were dropped.             |          |                                                      |                              |
+-----+------------------------------------------------------------+----------+------------------------------------------------------+------------------------------+
| R8  | A correction four row periods late matched the slot and    | minor    | Frame parity added to the tag.                       | +test=decoder_faults         |
|     | epoch of the next frame's row and was applied to it.       |          |                                                      |                              |
+-----+------------------------------------------------------------+----------+------------------------------------------------------+------------------------------+
| R9  | At every realignment a correct decoder's corrections for   | minor    | Only drops of the current epoch are counted.         | +test=acquire                |
|     | the abandoned rows were counted as decoder faults.         |          |                                                      |                              |
+-----+------------------------------------------------------------+----------+------------------------------------------------------+------------------------------+
| R10 | The row-buffer read path (about 550 ps) and the fold loop  | minor    | Macro offsets kept for the macros' input hold at FF, | clock-tree run's offset      |
|     | (about 200 ps) fit in 864 ps without offsets, so early     |          | merge-loop offset left out (Specification, section   | report                       |
|     | macro clocks and a late merge register bought no setup     |          | 7.2).                                                |                              |
|     | that was needed.                                           |          |                                                      |                              |
+-----+------------------------------------------------------------+----------+------------------------------------------------------+------------------------------+
| R11 | An estimate unit by unit gives 25,000 to 35,000 cells      | minor    | Count taken at the first synthesis, POSITIONS kept   | first synthesis: 35,027      |
|     | against the planned 49,000, and POSITIONS moves the count  |          | at 128 and the planned size corrected to about       | cells, planned size          |
|     | by a few thousand.                                         |          | 35,000 standard cells (Specification, section 15),   | corrected                    |
|     |                                                            |          | with no logic added.                                 |                              |
+-----+------------------------------------------------------------+----------+------------------------------------------------------+------------------------------+
| C1  | The ingress is scrambled as G.709 defines, except for FAS, | serious  | Descrambling in the aligner (Specification, section  | every bench run, since each  |
|     | so a block that does not descramble misreads MFAS, TTI,    |          | 2.2).                                                | sends scrambled frames       |
|     | BDI and BIP-8 and feeds the decoder scrambled codewords.   |          |                                                      |                              |
+-----+------------------------------------------------------------+----------+------------------------------------------------------+------------------------------+
| C2  | A streaming decoder may send corrections for a codeword    | serious  | A row's entries start only after its done, and       | +test=decoder_faults         |
|     | before it marks the codeword uncorrectable, and applying   |          | entries of marked codewords are discarded            |                              |
|     | them changes bytes that the decoder then declares wrong.   |          | (Specification, section 5.1).                        |                              |
+-----+------------------------------------------------------------+----------+------------------------------------------------------+------------------------------+
| C3  | After a core reset alone, the core's own commit could      | serious  | The hclk side starts that commit and holds shadow    | +test=reset_core             |
|     | capture registers that software is changing.               |          | writes while it is pending (Specification, section   |                              |
|     |                                                            |          | 9.4).                                                |                              |
+-----+------------------------------------------------------------+----------+------------------------------------------------------+------------------------------+
| C4  | LOF and AIS had no time base during loss of signal.        | serious  | rx_valid stays at the nominal line rate during loss  | +test=low_rate and           |
|     |                                                            |          | of signal (Interface, section 2), and every count    | +test=acquire                |
|     |                                                            |          | advances on rx_valid only.                           |                              |
+-----+------------------------------------------------------------+----------+------------------------------------------------------+------------------------------+

These cases were worked through on paper against the plan and showed no
fault: the FAS search at every offset through the two-word window and
shifter, slot ownership at row boundaries, folding within five cycles,
BIP-8 frame placement, the counter sources, TTI capture, the egress
cadence, commit and snapshot toggles at the 4.5:1 clock ratio, OTU1 at 2%
valid cycles and long valid gaps, LCK, OCI and TTI commits in mid-frame,
scan shift through the clock multiplexers and gates, the port paths, the
fan-out of the alignment window, the hold cost of the macro offsets, the
pin counts of each edge and the static IR drop. Of these, the bench runs of
the Specification, section 14 and the layout runs in ``runs/`` test all but
the pin counts, which the floorplan check counts.
