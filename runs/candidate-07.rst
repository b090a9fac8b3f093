==============================================================
Run candidate-07: release 1.3's layout with the bench of 13f2049
==============================================================

Commit 13f2049 adds two cases to the bench (run bench-04) and changes no
RTL, flow or constraint. The sign-off runs the bench on the synthesized and
final netlists too, so run candidate-07 lays the design out again and signs
it off with the new bench.

Run
===

A fresh clone of commit 72065b0 with an empty build folder ran ``make
place`` and ``make eco``. Their inputs are those of release 1.3's run,
candidate-06, whose tree stage, routing and ECO ran at commits 7f90eab and
a2709ef; the commits since change only documents, records, the routed
picture and the ``signoff`` target's check on the views, and those of the
bench change only ``tb/``, ``tests/cases``, their scripts and make targets. The clone was
then brought to commit 39c2de6, and ``make -o build/ohp/7_eco.odb signoff
SIGNOFF_ARGS=--record VIEWS_RUN=candidate-07`` ended in::

  SIGNOFF PASS ohp: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The clone had no locked limits beside it, so ``lock`` was not applicable
there. ``signoff lock`` in the project's checkout passed, with none of
the 4 locked files missing or changed. ``signoff run signoff/ohp.toml --release
-j 8 --out`` on the same build, with the locked limits beside the clone,
ended in::

  SIGNOFF PASS ohp: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``record`` 16 of 16. The ``--record`` run left ``runs/signoff.csv``
with the same bytes as candidate-06 wrote, so the record was compared
against candidate-06's figures.

Stage times: synthesis and placement 10 min, tree stage to the finished
GDS 46 min, ECO 2 h 0 min with three routed rounds (2,605, 80 and 171 nets changed by
the repair). A fourth round would still have changed 3 nets. The sign-off
took 23 min and the release run 17 min. A CI run on the same machine
shared the cores during placement and the tree stage.

Results
=======

Every figure of the sign-off equals candidate-06's:

=====================================  ==========================
Figure                                 candidate-07
=====================================  ==========================
func setup at SS, TT, FF               +68.9, +132.9, +165.5 ps
func hold at SS, TT, FF                +20.4, +14.4, +6.8 ps
shift and capture setup                +516.2, +610.5, +660.1 ps
shift and capture hold                 +18.9, +13.9, +6.0 ps
core_clk insertion, skew (own check)   335.2 ps, 66.5 ps
hclk skew                              19.0 ps
Offsets, worst error at SS             8.6 ps (rowbuf_read), 7.2 ps (queue_read)
Hold buffers                           2,762, 3.10%
Synthesized cells                      35,789
Cell area                              6,505.7 um2
Wire length                            341.4 mm
Power at TT on the workload            81.78 mW
Scan chains                            1,106 to 1,107 and 969
=====================================  ==========================

``gatesim`` passed 24 of 24 items, so the two new cases pass on the
synthesized and the final netlists from every start. ``bench`` passed 17 of
17, ``mutants`` and ``coverage`` passed. Every own check passed on
``7_eco`` and failed on its bad input. The hand-off SDC read back within
0.01 ps of sign-off in all nine sessions.

The views of this run have the same byte sizes, file by file, as the set
listed in the integration notes, section 11. Their digests were not
compared, since candidate-06's manifest was not kept.

Not run
=======

* ``scripts/hold_classes.tcl`` was not run. The hold buffer count equals
  candidate-06's, whose classes are in ``runs/candidate-06.rst``.
* The layout picture was not drawn again.
