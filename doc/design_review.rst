==========================
Dietikon-OHP Design Review
==========================

1 Plan review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. The cases covered area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Each finding below
gives its failing case, its severity, the fix now in the specification and
the bench run or flow run that covers it. Rows C1 to C4 are later cases that
changed the architecture. A bench run is named by its ``+test`` argument.

+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| No.  | Failing case                                             | Severity | Fix                                                | Covered by                     |
+======+==========================================================+==========+====================================================+================================+
| R1   | A row with one correction emptied the lane's queue at    | serious  | Lane gate open while its queue is not empty or a   | ``+test=low_rate``, four-state |
|      | its read, the gate closed, and the merge and write-back  |          | stage holds a valid entry, and each domain's reset | reset simulation               |
|      | never ran, so a false BIP-8 fault was counted. During    |          | ORed into every gate enable.                       | (``scripts/xcheck_reset.sh``), |
|      | reset nothing opened the gates, so gated flops came up   |          |                                                    | run release-1.0                |
|      | unknown.                                                 |          |                                                    |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| R2   | With 128 corrections on distinct words at the end of C1, | serious  | One queue macro and one lane for each macro half,  | ``+test=decoder_limits``       |
|      | one queue macro took a write every cycle and the 256     |          | 197 cycles at worst in C2 (Specification, section  |                                |
|      | macro accesses ran to cycle 257 of C2, past the          |          | 5.4).                                              |                                |
|      | regenerator's takeover at 255.                           |          |                                                    |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| R3   | With 40 um side bands the two pair columns left 0.12 um  | serious  | Queue macros as a facing pair in the gap between   | run place-01 and               |
|      | of the centre for halos and the engine, and queue macros |          | the pair columns, channels sized from the pin      | ``scripts/check_floorplan.py`` |
|      | stacked above the pairs left 6 um of height for the      |          | counts, engine below the queue macros, bands       | (53 items), seen failing with  |
|      | south band.                                              |          | derived from the synthesized area (Specification,  | 9 misses on a damaged database |
|      |                                                          |          | section 10).                                       |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| R4   | hresetn through a two-flop synchronizer kept the hclk    | serious  | hresetn used directly as the synchronous reset of  | ``+test=reset_fabric``,        |
|      | side in reset for two edges, so a transfer in the first  |          | the hclk domain and timed as an AHB-Lite input.    | ``+test=registers``            |
|      | cycle after it got OKAY from the reset value of          |          |                                                    |                                |
|      | hreadyout and was lost.                                  |          |                                                    |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| R5   | After an odd number of commits, hresetn alone returned   | serious  | Each side sees the other's reset through a         | ``+test=reset_fabric`` and     |
|      | the request toggle to 0 and the core committed the       |          | synchronizer and holds its toggles and copies at   | ``+test=reset_core``, after    |
|      | default configuration in mid-frame. After an even number |          | reset while it lasts (Specification, section 9.3). | odd and even counts            |
|      | nothing happened, and core_rst_n did the same to         |          |                                                    |                                |
|      | snapshots.                                               |          |                                                    |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| R6   | The hclk side learns of a core reset 4 to 8 ns after it  | serious  | Commit and snapshot wait for the acknowledge and   | ``+test=reset_core``, a commit |
|      | starts, and a snapshot in that window got OKAY although  |          | end with ERROR if the core reset is seen first.    | and a snapshot started in each |
|      | the core never served it.                                |          | Crossing paths are held to 500 ps so that the      | cycle around core reset        |
|      |                                                          |          | reset is seen no later than the acknowledge change |                                |
|      |                                                          |          | it causes, and the held snapshot registers keep    |                                |
|      |                                                          |          | their data through a core reset (Specification,    |                                |
|      |                                                          |          | section 9).                                        |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| R7   | A decoder using its whole row period delivered the last  | minor    | Deadline stated at the pins (Interface, section    | ``+test=decoder_limits``       |
|      | correction and done as the row entered C2, so they       |          | 3.3), and corrections accepted in C1 and C2.       |                                |
|      | reached the queue two cycles into C2 and were dropped.   |          |                                                    |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| R8   | A correction four row periods late matched the slot and  | minor    | Frame parity added to the tag.                     | ``+test=decoder_faults``       |
|      | epoch of the next frame's row and was applied to it.     |          |                                                    |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| R9   | At every realignment a correct decoder's corrections for | minor    | Only drops of the current epoch are counted.       | ``+test=acquire``              |
|      | the abandoned rows were counted as decoder faults.       |          |                                                    |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| R10  | The row-buffer read path (about 550 ps) and the fold     | minor    | Macro offsets kept for the macros' input hold at   | run cts-03 (offsets within 7.8 |
|      | loop (about 200 ps) fit in 864 ps without offsets, so    |          | FF, merge-loop offset left out (Specification,     | ps), clock-tree check of run   |
|      | early macro clocks and a late merge register bought no   |          | section 7.2).                                      | release-1.0 (within 13.2 ps,   |
|      | setup that was needed.                                   |          |                                                    | FF hold +6.5 ps)               |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| R11  | An estimate unit by unit gives 25,000 to 35,000 cells    | minor    | Count taken at the first synthesis, POSITIONS kept | runs place-01 (35,027 cells)   |
|      | against the planned 49,000, and POSITIONS moves the      |          | at 128 and the planned size corrected to about     | and release-1.0 (35,614 cells) |
|      | count by a few thousand.                                 |          | 35,000 standard cells (Specification, section 15), |                                |
|      |                                                          |          | with no logic added.                               |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| C1   | The ingress is scrambled as G.709 defines, except for    | serious  | Descrambling in the aligner (Specification,        | all twelve bench runs, each    |
|      | FAS, so a block that does not descramble misreads MFAS,  |          | section 2.2).                                      | sending scrambled frames (run  |
|      | TTI, BDI and BIP-8 and feeds the decoder scrambled       |          |                                                    | bench-03)                      |
|      | codewords.                                               |          |                                                    |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| C2   | A streaming decoder may send corrections for a codeword  | serious  | A row's entries start only after its done, and     | ``+test=decoder_faults``       |
|      | before it marks the codeword uncorrectable, and applying |          | entries of marked codewords are discarded          |                                |
|      | them changes bytes that the decoder then declares wrong. |          | (Specification, section 5.1).                      |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| C3   | After a core reset alone, the core's own commit could    | serious  | The hclk side starts that commit and holds shadow  | ``+test=reset_core``           |
|      | capture registers that software is changing.             |          | writes while it is pending (Specification, section |                                |
|      |                                                          |          | 9.4).                                              |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| C4   | LOF and AIS had no time base during loss of signal.      | serious  | rx_valid stays at the nominal line rate during     | ``+test=low_rate`` and         |
|      |                                                          |          | loss of signal (Interface, section 2), and every   | ``+test=acquire``              |
|      |                                                          |          | count advances on rx_valid only.                   |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+

2 Findings of the runs
======================

The runs of the flow, the sign-off and the bench found the cases below after
the RTL was written. Each is recorded in the run named.

+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| No.  | Failing case                                             | Severity | Fix                                                | Covered by                     |
+======+==========================================================+==========+====================================================+================================+
| L1   | After a trial global route the row-buffer write data     | serious  | Macro ownership decided a cycle ahead from         | runs place-01 and place-03,    |
|      | missed setup by 43.9 ps, because the slot decode from    |          | registered state, and the counter increment        | func setup +54.4 ps at SS in   |
|      | ``al_valid`` drove about 150 macro pins behind two       |          | registered (Specification, sections 4 and 3.2).    | run release-1.0                |
|      | levels of logic.                                         |          |                                                    |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| L2   | The Verilog netlist joined the tie-low net that          | serious  | The ECO routing session renames such a net before  | run scan-01, scan shift        |
|      | synthesis had named after ``scan_out[0]`` to that port,  |          | any netlist is written.                            | simulation (``scripts/scan_shi |
|      | so the port had two drivers and chain 0 failed at the    |          |                                                    | ft_sim.sh``) of run            |
|      | port.                                                    |          |                                                    | release-1.0, 8 chains          |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| L3   | Yosys re-encoded the AHB-Lite state machine and took     | serious  | The state register of ``ohp_ahb_regs`` kept as     | runs signoff-01, cts-03 (rtl 6 |
|      | ``hreadyout`` and ``hresp`` into its new state bits, so  |          | written (Specification, section 16).               | of 6) and release-1.0          |
|      | the netlist's registers no longer paired with the RTL.   |          |                                                    |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| L4   | In the shift mode one clock drives both trees, so the    | serious  | The ECO repairs hold in each mode in a session of  | runs signoff-01, signoff-02,   |
|      | crossings became same-clock paths, and hold failed at FF |          | its own, with an 8 ps margin.                      | eco-03, shift hold +6.5 ps at  |
|      | on 563 endpoints, later on 5 by 1.1 ps.                  |          |                                                    | FF in run release-1.0          |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| L5   | The clock-tree stage stopped in OpenSTA with a           | minor    | Pessimism removal off while the clusters are hung  | runs cts-02 and cts-03         |
|      | segmentation fault while the skew schedule's clusters    |          | and settled, on again before repair.               |                                |
|      | were hung.                                               |          |                                                    |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| L6   | Mutant 19 (``clk_scan`` stuck at 1 on the core clock     | minor    | The registers run clocks both domains from         | ``+test=registers``, runs      |
|      | multiplexer) survived, because no run clocked the block  |          | ``scan_clk`` and completes a commit and a snapshot | bench-01 and bench-02          |
|      | from ``scan_clk``.                                       |          | there.                                             |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| L7   | The bench never held an address phase with ``hready``    | minor    | A second slave on the fabric in the registers run, | ``+test=registers``, run       |
|      | low or presented IDLE and BUSY with ``hsel`` high, so a  |          | with its wait states and free IDLE and BUSY        | bench-03 (seen failing with 7  |
|      | register file that ignored either passed.                |          | phases.                                            | and 1,018 mismatches)          |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+

3 Chain and tree review
=======================

The scan chain order by clock-gate bank, the ``scan_clk`` delay ahead of the
hclk tree, the ``rx_capture`` offset and the slew and fanout limits were
reviewed against the requirements before run candidate-01, by working
cases through them on the release-1.0 databases and a trial stitch. The
findings are listed below with their fixes, which are now in the flow.

+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| No.  | Failing case                                             | Severity | Fix                                                | Covered by                     |
+======+==========================================================+==========+====================================================+================================+
| T1   | The scan_clk balance step read the shift SDC. With       | serious  | The step reads the capture SDC, which drives the   | stage 4_2_cts_scan of run      |
|      | scan_en held at 1 OpenSTA passes no rising edge through  |          | same two trees from scan_clk, and fails on a       | candidate-01                   |
|      | the kit's ICG, so 5,731 registers had no arrival, both   |          | register without an arrival.                       |                                |
|      | tree means came out as -inf and the step stopped.        |          |                                                    |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| T2   | Matching the two trees' mean arrivals (two SLVT buffers, | medium   | The delay chain is chosen by the capture mode's    | run cts-04, capture and shift  |
|      | +20.8 ps at FF) left about 923 of the 1,929 pair buffers |          | summed hold deficit at FF against the 5 ps margin. | hold at FF and the hold        |
|      | and put 686 core_clk to hclk endpoints under +5 ps,      |          | One BUFx2 was chosen in the trial (deficit 5,354   | classes of run candidate-01    |
|      | because the trees share nothing below the scan_clk input |          | ps to 2,734 ps).                                   |                                |
|      | buffer and the derate stays on paths in both directions. |          |                                                    |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| T3   | The rx_capture offset of -5 ps rested on a lateness of   | medium   | Offset -20 ps, inside the 44.4 ps port-register    | run cts-04 and the first start |
|      | 35 to 38 ps, which is mostly OCV on the input delay's    |          | skew. Its 34 clusters then never settled and       | of run candidate-01            |
|      | early reference with no pessimism removal. The registers |          | pulled the macro offsets 25 to 28 ps off, so the   |                                |
|      | are 3 to 13 ps late at FF, and about three buffers an    |          | offset was left out (Specification, section 7.2).  |                                |
|      | input would remain.                                      |          |                                                    |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| T4   | The rx_word registers sat inside the free core_clk bank  | low      | Each skew-schedule group is stitched as a bank of  | 3_scan_chains.rpt of the first |
|      | in the chains, so moving them onto the offset's buffers  |          | its own. With the rx_capture offset left out, no   | start of run candidate-01      |
|      | took the shared clock leaf off 129 scan links            |          | flop group remains in the schedule.                |                                |
|      | (rx_word[82] to delay_word[0][26] had +13.2 ps, 22.3 ps  |          |                                                    |                                |
|      | of it from pessimism removal).                           |          |                                                    |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| T5   | Under the new 160 ps limit, the tie-low cell beside      | serious  | repair_tie_fanout gives each tie load a tie cell   | sign-off electrical check of   |
|      | scan_out[0] drove 26 queue-macro write-data pins 110 um  |          | of its own beside it in detail placement.          | run candidate-01               |
|      | away at 434 to 454 ps at SS, and repair_design does not  |          |                                                    |                                |
|      | buffer tie nets.                                         |          |                                                    |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| T6   | Figures of the plan did not match the database: 18       | low      | Figures corrected in the specification, section    | 3_scan_chains.rpt of run       |
|      | core_clk and 34 hclk banks, 208 free hclk flops, rx_word |          | 12. The order starts at the centre of the scan     | candidate-01                   |
|      | to delay_word hold +34 ps when routed, and a chain order |          | ports.                                             |                                |
|      | that started at the die's corner while the scan ports    |          |                                                    |                                |
|      | lie at x = 93 to 131 um.                                 |          |                                                    |                                |
+------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+

The cases below showed no fault.

+------------------------------------------------------+----------------------------------------------------------+
| Case                                                 | Covered by                                               |
+======================================================+==========================================================+
| No chain crosses a domain, and none ends on a        | scripts/check_floorplan.py in every CI run               |
| synchronizer's first stage (the 15 first stages lie  |                                                          |
| inside the free banks, away from chain ends)         |                                                          |
+------------------------------------------------------+----------------------------------------------------------+
| Chain lengths of 1,105 or 1,106 on core_clk and 968  | scripts/check_floorplan.py, scripts/scan_shift_sim.sh    |
| on hclk                                              |                                                          |
+------------------------------------------------------+----------------------------------------------------------+
| Chain ends up to 200 um from their ports inside the  | sign-off port budgets of run candidate-01                |
| 100 ps functional budgets of the scan ports          |                                                          |
+------------------------------------------------------+----------------------------------------------------------+
| The functional hclk tree and its port budgets, since | sign-off clocks and port budgets of run candidate-01     |
| the delay sits on the mux's scan_clk input only      |                                                          |
+------------------------------------------------------+----------------------------------------------------------+
| The shared scan_clk input buffer against the 60 ps   | sign-off clock slew of run candidate-01                  |
| clock slew at TT                                     |                                                          |
+------------------------------------------------------+----------------------------------------------------------+
| The fanout limit of 32 on the 318 nets over it in    | sign-off electrical and setup of run candidate-01        |
| release 1.0, all driven by buffers, and on the worst |                                                          |
| functional setup path                                |                                                          |
+------------------------------------------------------+----------------------------------------------------------+


4 ECO review of release 1.2
===========================

The plan of the TIM_MODE ECO (Specification, section 17) was reviewed
against the requirements by working cases through it on the placed
database of run tim-mode-01: the new bits across the commit crossing and
its crossing entries, the new flops' clocks and scan, the cone into the
dTIM comparison behind the accept bank, hold at FF on the new paths, the
[frozen] exceptions, the targets and the test list. The findings are listed
below with their fixes.

+--------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| No.    | Failing case                                             | Severity | Fix                                                | Covered by                     |
+========+==========================================================+==========+====================================================+================================+
| E1     | The patch reused the nets of the input ports hwdata[4],  | serious  | eco_patch.py never reuses an input port's own net  | patch of run tim-mode-02,      |
|        | hwdata[5] and hresetn for three new gates, ahead of the  |          | and prefers a net that logic drives, then a buffer | sign-off electrical and slack  |
|        | ports' input and hold buffers. The ports then drove an   |          | output that logic reads (Specification, section    | of the ECO                     |
|        | OA211x2 each, against the port buffer rule, and the new  |          | 17.2).                                             |                                |
|        | shadow flops' D pins had -32.5 ps of hold at FF before   |          |                                                    |                                |
|        | repair.                                                  |          |                                                    |                                |
+--------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| E2     | The base's rounds start with an 8 ps hold margin and     | serious  | The patch's paths are repaired before its route,   | goals of the ECO's sign-off,   |
|        | release 1.1 ends at +6.9 ps at FF, so round 1 would      |          | and the rounds hold 6 ps from the first, as        | run tim-mode-02                |
|        | repair 86 of release 1.1's own endpoints (12 func, 37    |          | release 1.1's last round did. Only the nets on the |                                |
|        | shift, 37 capture) and route with all 2,649 nets off     |          | changed cells are taken up for pin access.         |                                |
|        | their access points taken up, about 3,500 nets against   |          |                                                    |                                |
|        | the ceiling of 1,320.                                    |          |                                                    |                                |
+--------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| E3     | The ceiling of 245 added cells left 49 for repair, and   | moderate | Ceiling derived again from the patch's seven new   | goals of the ECO's sign-off    |
|        | round 1's 8 ps margin alone would add about 37 hold      |          | scan links and its reused nets: at most 220        |                                |
|        | buffers away from the patch.                             |          | (Specification, section 17.3).                     |                                |
+--------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| E4     | A ceiling of 210 removed cells allowed removals that the | minor    | Ceiling of 191.                                    | frozen and goals of the ECO's  |
|        | [frozen] placement item fails, since its exceptions are  |          |                                                    | sign-off                       |
|        | exactly the 191 swept cells.                             |          |                                                    |                                |
+--------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| E5     | No bench case told the committed TIM_MODE from the       | moderate | Each case is committed in mid-multiframe and       | ``+test=tti`` of the patched   |
|        | shadow at an acceptance, so a mutant with the committed  |          | checked one frame later against the old dTIM, and  | bench, mutants of the ECO (the |
|        | mode loaded every cycle, or the monitor fed from the     |          | hresetn falls between a commit and its acceptance, | bank's load caught)            |
|        | shadow, would survive.                                   |          | so the shadow reads 0 while the core keeps its     |                                |
|        |                                                          |          | mode to that acceptance.                           |                                |
+--------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| E6     | Mutants and coverage of the patched RTL were not in CI,  | minor    | CI runs lock, design, bench, mutants and coverage  | CI step tim-mode-function      |
|        | and the registers run checked CONTROL with a mask of     |          | of the ECO's configuration, and the model and the  |                                |
|        | four bits.                                               |          | registers run check six bits.                      |                                |
+--------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+
| E7     | Chains 0 and 7 grow by two flops each, and no document   | minor    | Lengths given in the Specification, section 17.2,  | scan shift simulation of the   |
|        | gave the new lengths that the tester's patterns need.    |          | and the integration notes.                         | ECO                            |
+--------+----------------------------------------------------------+----------+----------------------------------------------------+--------------------------------+

The crossing of the new bits (held data under the commit, 500 ps bound and
no hold check by clock, setup +384 ps), the new flops' clock leaves and
chain links, the loads, slew and timing of the 419 reused nets
(``d_tim`` setup +354 ps at SS), the [frozen] exceptions and the absence
of a renamed or removed register showed no fault.

5 Cases without a fault
=======================

The cases below were worked through on paper against the plan and showed no
fault. Each is now tested by the bench run or flow run listed.

+------------------------------------------------------+----------------------------------------------------------+
| Case                                                 | Covered by                                               |
+======================================================+==========================================================+
| FAS search at every offset through the two-word      | ``+test=acquire``, each of the 128 offsets               |
| window and shifter                                   |                                                          |
+------------------------------------------------------+----------------------------------------------------------+
| Slot ownership at row boundaries                     | ``+test=workload``, ``+test=decoder_limits``             |
+------------------------------------------------------+----------------------------------------------------------+
| Folding within five cycles                           | ``+test=decoder_limits``, one word at every spacing of   |
|                                                      | fold and interlock                                       |
+------------------------------------------------------+----------------------------------------------------------+
| BIP-8 frame placement                                | ``+test=workload``, ``+test=maintenance`` (regenerated   |
|                                                      | BIP-8)                                                   |
+------------------------------------------------------+----------------------------------------------------------+
| Counter sources                                      | ``+test=workload``, ``+test=decoder_faults``             |
+------------------------------------------------------+----------------------------------------------------------+
| TTI capture                                          | ``+test=tti``                                            |
+------------------------------------------------------+----------------------------------------------------------+
| Egress cadence                                       | ``+test=workload`` (1000 words per 1000 cycles),         |
|                                                      | ``+test=low_rate``                                       |
+------------------------------------------------------+----------------------------------------------------------+
| Commit and snapshot toggles at the 4.5:1 clock ratio | ``+test=registers``, ``+test=reset_core``,               |
|                                                      | ``+test=reset_fabric``, ``+test=reset_both``             |
+------------------------------------------------------+----------------------------------------------------------+
| OTU1 at 2% valid cycles and long valid gaps          | ``+test=low_rate``                                       |
+------------------------------------------------------+----------------------------------------------------------+
| LCK, OCI and TTI commits in mid-frame                | ``+test=maintenance``                                    |
+------------------------------------------------------+----------------------------------------------------------+
| Scan shift through the clock multiplexers and gates  | scan shift simulation of run release-1.0                 |
+------------------------------------------------------+----------------------------------------------------------+
| Port paths and the fan-out of the alignment window   | timing of run release-1.0 (func setup +54.4 ps at SS)    |
+------------------------------------------------------+----------------------------------------------------------+
| Hold cost of the macro offsets                       | run release-1.0 (hold buffers 6.78% of cell area)        |
+------------------------------------------------------+----------------------------------------------------------+
| Pin counts of each edge                              | ``scripts/check_floorplan.py`` in every CI run (run      |
|                                                      | place-01)                                                |
+------------------------------------------------------+----------------------------------------------------------+
| Static IR drop                                       | run release-1.0 (1.25% VDD, 1.19% VSS)                   |
+------------------------------------------------------+----------------------------------------------------------+

6 Surviving mutants
===================

Two mutants of the draw survive (run bench-01, taken up again in run
bench-03). They stay listed here with the reason that no check is added.

+--------+----------------------------------------------------+------------------------------------------------------+
| Mutant | Change                                             | Reason                                               |
+========+====================================================+======================================================+
| 29     | ``state[2]`` stuck at 0 where the data-phase state | The read wait state then decodes as idle, which      |
|        | machine of ``ohp_ahb_regs`` decodes its idle       | matters only when a transfer is accepted with        |
|        | states                                             | ``hready`` high while this slave holds ``hreadyout`` |
|        |                                                    | low. No AHB-Lite fabric presents this. For a COMMIT  |
|        |                                                    | write in that cycle neither the RTL nor the mutant   |
|        |                                                    | does what the Interface, sections 6.1 and 6.2,       |
|        |                                                    | gives, so a check written from the documents would   |
|        |                                                    | fail on the RTL as well.                             |
+--------+----------------------------------------------------+------------------------------------------------------+
| 102    | the lane clock gate's enable stuck at 1            | It changes only the clock of lane 0's pipeline       |
|        |                                                    | registers. With the gate's other terms low no valid  |
|        |                                                    | flag can rise, and the registers that load on the    |
|        |                                                    | extra edges reach only macro address pins while      |
|        |                                                    | their enables are low. An assertion would have to    |
|        |                                                    | reach inside the design, which the design check      |
|        |                                                    | refuses.                                             |
+--------+----------------------------------------------------+------------------------------------------------------+

7 Open
======

The capture mode has its constraints (``constraints/ohp_capture.sdc``) and
was first timed in run release-1.0. The macros have a typical view only, so
every figure that rests on a macro path, their power or the IR drop is an
estimate.
