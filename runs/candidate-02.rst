====================================================================
Run candidate-02: release 1.1 candidate with the supply fix, 92af101
====================================================================

Run candidate-02 is ``make signoff SIGNOFF_ARGS=--record
VIEWS_RUN=release-1.1`` in a fresh clone of commit 92af101 with a build
folder that started empty. Its flow is that of candidate-01 (202d516) with
commit 7ee766a, which joins the ``scan_clk`` delay buffer to VDD and VSS
before it is made dont_touch. It ran beside run candidate-03, which carries the TTI bank offsets of run
cts-05. It ended in::

  SIGNOFF PASS ohp: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every own check passed on ``7_eco`` and failed on its bad input, and the
hand-off SDC read back within 0.01 ps of sign-off in all nine sessions.
``signoff run signoff/ohp.toml --release -j 8`` on the same build passed
30 groups (runs/release-1.1.rst). Candidate-02 signs release 1.1 off.

Time
====

The run took 4 h 21 min, with run candidate-03 and a CI run on the same
machine for most of it: synthesis to scan replacement 3 min, placement
14 min, clock trees 16 min, global route 14 min, detailed route 1 h 11 min,
fill and extraction 2 min, ECO round 1 repair 12 min, ECO round 1 route
1 h 17 min, round 2 13 min, views 7 min, sign-off with the own checks and
the read-back 34 min.

Figures
=======

The figures that moved by more than the rounding of the last digit from
candidate-01's follow from the routing of the two supply pins, and are
given below. The hclk arrivals and spread and the port-register skew at FF
moved by 0.1 to 0.2 ps.

==============================  ==============  ==============
Figure                          candidate-01    candidate-02
==============================  ==============  ==============
Static IR drop, VDD             not computed    1.55% (10.8 mV)
func setup at SS                +60.9 ps        +60.1 ps
func setup at TT                +122.6 ps       +123.7 ps
shift and capture setup at TT   +603.8 ps       +604.6 ps
hold at TT, every mode          +14.5 ps        +14.4 ps
Nets rerouted by the ECO        4,258           4,249
Wire length                     339.60 mm       339.59 mm
==============================  ==============  ==============

The hold buffers are 3,027, 3.40% of the cell area, in the same classes as
candidate-01, and hold at FF is +6.9 ps in every mode. Candidate-02 is
what release 1.1 would be without the TTI bank offsets.
