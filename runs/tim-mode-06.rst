=====================================================================
Run tim-mode-06: the read multiplexer's cone matched a gate enable
=====================================================================

Run tim-mode-06 (commit 2849fdc) buffered the changed nets for slew inside
the patch's placement step, with every start cell and unchanged net
dont_touch, and cleared the flags before the repair sessions. The placement
step and the repair read::

  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
  TIM_MODE: 200 cells added, 191 removed, 0 resized, 0 moved; 885 nets changed or removed, 807 of them rewired
  ECO: 10 cells new, resized or moved; 817 nets changed or removed, 807 listed before

The ten cells were new hold buffers, and no start cell moved. The
sign-off command's frozen, equiv and rtl checks on the repaired database
(``tim_mode_capture.odb``) read::

  PASS  frozen       7 of 7 items passed
  FAIL  equiv        5 of 6 items passed
          fail registers: 1 of 8572 registers' next states differ from the synthesised netlist: hrdata[4]

Cause
=====

A simulation with the two address fields enumerated (2^20 patterns) found
15 that told ``hrdata[4]``'s next states apart, all with a write decode of
the TTI_TRANSMIT page. With a counterexample of the proof below forced as a
pattern, one reused net of 434 differed::

  _29782_ \u_ahb_regs.g_tti_word[0].u_transmit.gate_enable ones 9204 9205 xor 1

The 32 gate enables of the TTI words are each the fabric reset or a write
decode that the patterns almost never reach, so they share one signature
with the synthesized net. The support rule of run tim-mode-03 does not
catch them, since each is 1 on half of the patterns. The same fault was
very likely the cause in tim-mode-03, since both runs failed on the same
register.

Fix
===

* A signature that nets of two sources share is ambiguous, and neither net
  is reused for it.
* The patch's new and changed registers are proved against the
  resynthesized netlist by Yosys's SAT solver before the stage writes its
  script, and a counterexample is added to the patterns before the patch
  is made again.

With both, the patch proved at the first attempt::

  cells added          200
  cells removed        191
  layout nets reused   421
  proof: the next state of the 7 registers of the change equal to the resynthesized netlist's, after 0 counterexamples as patterns

Before the ambiguity rule, the proof loop alone took 15 counterexamples and
stopped without a proof, each counterexample splitting one more gate
enable. The run was stopped in its route.
