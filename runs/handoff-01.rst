=====================================================
Run handoff-01: self-contained constraints read back
=====================================================

Run handoff-01 writes the hand-off SDC of each mode and corner from the
signoff-03 layout (``7_eco.odb`` with its SPEF, propagated clocks) and reads
each back in a plain OpenSTA session (``sta``) with the hand-off netlist, the
SPEF and the kit's Liberty, as a chip team would. The scripts are
``flow/handoff_sdc.tcl``, ``scripts/readback_sta.tcl`` and
``scripts/views_handoff.py`` at commit 7d07118. The reference for the
comparison is a ``signoff run --only timing -j 4`` on the same build with
the capture mode configured (commit 7f0c7b5), whose functional and shift
figures equal signoff-03's.

Constraints as delivered
========================

The SDC of ``constraints/`` source the sign-off command's helper for the
mean clock arrival at the registers, which a chip team does not have. The
hand-off SDC writes every port delay as a number against the clock at the
block's pin, from the reference register that the helper picks in the
layout's session, and keeps every exception with its reason as a comment
and the driver and load that the budgets assume. The delays depend on the
corner, since the reference register's latency does, so there is one file a
mode and corner.

Shift mode and the clock gates
==============================

The first read-back agreed with sign-off exactly in the functional mode and
missed in the shift mode by up to 5.9 ps of setup and 3.9 ps of hold. With
the kit's Liberty, 5,731 of the 8,588 ``scan_clk`` register clock pins got
no rising edge in shift. The GCLK arc of the clock-gate cells (``ICGx*``)
carries ``when : "(ENA) + (!ENA * SE)"``. With ``scan_en`` held at 1,
OpenSTA takes that condition as true, drops the unconditioned arc, which is
the only one with a rising edge, and passes no clock through any gate,
without a warning. The mean arrival then counted from 2,857 flops and picked
another reference register (``u_row_buffer.in_data[80]`` at SS, 337.0 ps,
instead of ``u_section_monitor.accepted_tti[181]``, 331.5 ps), so the shift
SDC came out 3.2 ps looser on hold at FF than what sign-off checked.

The hand-off session and the read-back now read, at run time, a copy of the
kit's sequential Liberty in which the clock-gate cells' GCLK arcs have no
such condition. The copy is written under the build folder and never
committed. The script stops when the number of conditions taken out differs
from the number of clock-gate cells. The read-back is also run once with
the Liberty as issued, for the integration notes.

Results
=======

The read-back against sign-off is given below, in ps. The tolerance is
0.01 ps: the views carry the same netlist and SPEF as sign-off, so the only
expected difference is the rounding of the written delays to 0.001 ps.

=======  ======  =================  ===============  =======  ====================
Mode     Corner  Setup, read-back   Hold, read-back  Verdict  Kit Liberty as issued
=======  ======  =================  ===============  =======  ====================
func     SS      56.214 / 56.214    22.720 / 22.720  PASS     the same
func     TT      139.991 / 139.991  13.530 / 13.530  PASS     the same
func     FF      173.671 / 173.671  5.741 / 5.741    PASS     the same
shift    SS      513.707 / 513.707  22.720 / 22.720  PASS     hold 26.589, 5,731 pins unclocked
shift    TT      608.950 / 608.950  12.307 / 12.307  PASS     hold 13.870, 5,731 pins unclocked
shift    FF      660.129 / 660.129  1.751 / 1.751    PASS     hold 1.751, 5,731 pins unclocked
capture  SS      513.707 / 513.707  22.720 / 22.720  PASS     the same
capture  TT      608.950 / 608.950  12.307 / 12.307  PASS     the same
capture  FF      660.129 / 660.129  1.751 / 1.751    PASS     the same
=======  ======  =================  ===============  =======  ====================

Each slash pair is read-back / sign-off. Port by port, every slack agrees
with the layout's session within 0.002 ps.

Bad inputs
==========

One shift FF port delay moved by 100 ps fails at ``scan_in[3]`` (setup off
by -100.001 ps). The earlier shift SDC fails on its reference register, on
the 5,731 unclocked pins and on the slack. Against a sign-off report without
capture figures, the comparison fails on every capture line. The Liberty
copy fails when given a file that already lacks the condition.

Not run
=======

The read-back of the release layout is part of ``make signoff`` and is
recorded with the release run.
