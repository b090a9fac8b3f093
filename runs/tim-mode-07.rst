=====================================================================
Run tim-mode-07: proved patch, routed, signed off before its rounds
=====================================================================

Run tim-mode-07 ran the stage of commit 2506547 on candidate-02's final
database (release 1.1 as make rebuilds it), in a development build.

Stage
=====

::

  proof: the next state of the 7 registers of the change equal to the resynthesized netlist's, after 0 counterexamples as patterns
  TIM_MODE: 202 cells added, 191 removed, 0 resized, 0 moved; 885 nets changed or removed, 809 of them rewired
  ECO: 1206 of 42727 signal nets routed (incremental): 927 changed by the repair, 211 taken up for pin access, 291 more rerouted by the router, 0 of them after DRT-1231
  6_final, functional mode:
  slow  setup WNS     59.8 TNS        0.0  hold WNS     28.1 TNS        0.0
  fast  setup WNS    158.2 TNS        0.0  hold WNS      6.4 TNS        0.0

The placement step buffered one net for slew (two buffers), and the
repair sessions added ten hold buffers. The route of the patch took 48
minutes, most of it in the router's first iteration over the whole die.
``flow/eco.sh`` then stopped in its first repair session::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_56038_/Y' and net '_30031_' at grid (53865, 8265): found route to 1 pins, expected 2

since its first round estimates from the global route. The rounds were run
again from the routed patch by the loop of commit 012792b, as release 1.1's
later rounds run. Round 1 found two slew violations and sized ``_56572_``
(AND4x1 to AND4x2) and ``u_ahb_regs.tti_accepted[29]`` (SDFHx1 to SDFHx2)
in place, added two buffers, and routed 12 nets. That route had not ended
when this record was written, so the round's result is not in the figures
below.

Sign-off of the routed patch
============================

``signoff run`` with the ECO's configuration on the routed patch
(``6_final`` of the work folder, before the rounds), 44 minutes at six
threads beside the round's route::

  FAIL  electrical   25 of 28 items passed
          fail slew/func/SS: 5 pins over; worst tim_mode_cell_372/C1 0.1914 ns (at most 0.16), _56572_/Y 0.19 ns (at most 0.16)
  PASS  slack        54 of 54 items passed
  PASS  equiv        6 of 6 items passed
  PASS  frozen       7 of 7 items passed
  FAIL  goals        5 of 6 items passed
          fail nets_rerouted: 1339 (at most 1330)
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL scratch_tim7 (not signed off): 27 passed; failed: electrical, goals, record; not applicable: antenna, rebuilt, levels, faults

The two slew nets are those that round 1 sizes. The record check has no
row of the ECO in ``runs/signoff.csv``, which its first ``--record`` run
writes. ``nets_rerouted`` misses its target of 1,330 by 9: the route of the
patch took 1,206 nets and the router moved 291 neighbours, against the
half of the patch's 883 nets that the target allowed for access nets,
repair nets and neighbours together. The target stays as derived, and the
miss is listed in ``signoff/pending``.

The figures beside release 1.1 are given below.

===========================  ======================  ======================
Figure                       tim-mode-07             candidate-02
===========================  ======================  ======================
cells added, removed         212, 191                1,112, 0 (its own ECO)
cells resized, moved         0, 0                    4, 2
nets rerouted                1,339                   4,249
func setup at SS             +60.7 ps                +60.1 ps
hold at FF, every mode       +6.4 ps                 +6.9 ps
hold buffers (own check)     3,037, 3.41%            3,027, 3.40%
core_clk insertion, skew     316.0 ps, 61.8 ps       315.9 ps, 61.5 ps
hclk skew                    23.9 ps                 24.2 ps
scan chains 0 and 7          1,107 and 970           1,105 and 968
IR drop, power at TT         1.55%, 81.55 mW         1.55%, 81.55 mW
DRC, LVS, router             0, 0, 0                 0, 0, 0
===========================  ======================  ======================

The own checks ran on the same database: clock tree, cells, the scan shift
simulation of all eight chains and the four-state reset simulation on the
patched RTL passed. Their bad inputs were not run on it, and no view or
read-back was made.
