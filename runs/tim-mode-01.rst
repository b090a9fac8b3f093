==============================================================
Run tim-mode-01: first TIM_MODE patch on release 1.1's layout
==============================================================

Run tim-mode-01 took the TIM_MODE stage (commits e12513e and 9d1a2f7 as
first written) through resynthesis, the patch, its placement and most of
its route, on release 1.1's final database as run candidate-02 built it at
commit 92af101. It was stopped in its detailed route, before the ECO
rounds, because the review of the plan on its placed database found two
faults that the stage had to fix first (design review, E1 and E2).

Patch
=====

The resynthesized netlist differed from release 1.1's in seven registers,
and ``flow/eco_patch.py`` reported::

  registers added      4
  registers changed    3
    d_tim$_SDFFE_PP0P_
    hrdata[4]$_SDFFE_PN0P_
    hrdata[5]$_SDFFE_PN0P_
  cells added          196
  cells removed        191
  layout nets reused   419
  check: every register and output of the changed RTL equal on 18432 new patterns

The first simulation drew every input at one half. The OR of 256
comparison bits was then 1 on every pattern, so it matched an unrelated
constant net, and 28 cells replaced a comparison that needs some 200
(386 cells swept). The patterns now include sparse blocks and their
complements, and the second simulation on other patterns catches such a
match. Placement legalized the 196 cells with every start cell locked::

  TIM_MODE: 196 cells added, 191 removed, 0 resized, 0 moved; 878 nets changed or removed

Faults found
============

* The cone of the new shadow bits and of ``hrdata[5:4]`` took the nets of
  the ports ``hwdata[4]``, ``hwdata[5]`` and ``hresetn`` as inputs, since
  a port's own net ranked first among nets of the same function. Those
  nets reach only the ports' input and hold buffers, so three OA211x2
  gates stood ahead of them, against the port buffer rule, and
  ``cfg_bus_tim_mode[1]/D`` had -32.5 ps of hold at FF before repair.
* Of the 2,649 nets whose wiring meets a pin away from its access points,
  the route took up only the 211 on the patch's cells. The base's rounds
  that follow take up all of them in every routed round, and their first
  round, at 8 ps, would repair 86 of release 1.1's own endpoints between
  +6.9 and +8 ps, so about 3,500 nets would have been routed again against
  the ceiling of 1,320.

Fix
===

The table below compares the stage of this run with the stage of run
tim-mode-02.

=====================================  ==============  ==============
Figure                                 tim-mode-01     tim-mode-02
=====================================  ==============  ==============
Input ports' own nets reused           3               0
Repair before the patch's route        none            3 modes, 8 ps
Hold margin of the first ECO round     8 ps            6 ps
Nets off access points taken up        211 of 2,649    those on changed cells
=====================================  ==============  ==============

The route ran 37 minutes to its second repair iteration (2,507 and then
492 violations) before it was stopped. No timing, sign-off or own check
was run on this run's layout.
