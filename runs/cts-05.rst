==============================================================
Run cts-05: the TTI banks clocked after the snapshot bank
==============================================================

Run cts-05 took the placed database of run candidate-01 (``3_place.odb``)
through the tree stage three times, to judge a later clock on the TTI
accept and capture banks before a full run. The stitch reads the skew
schedule, since its groups are banks of their own, but these two groups
hold the same flops as the two clock gates' banks, so the chains and the
placement are those of candidate-01.

Cause
=====

The functional hold class of candidate-01 held 877 buffers, 613 of them on
the snapshot copy ``u_section_monitor.accepted_tti`` to ``snap_tti``: 512
flop-to-flop paths with no logic, from the accept bank (behind
``u_section_monitor.u_tti.u_accept_gate``) into the snapshot bank (behind
``u_section_monitor.u_snap_gate``). On candidate-01's routed layout at FF
the three banks of the TTI path were clocked as below::

  capture bank   512 flops  mean 188.3 ps  (182.5 to 193.4)
  accept bank    512 flops  mean 175.2 ps  (171.7 to 180.4)
  snapshot bank  512 flops  mean 184.5 ps  (179.3 to 194.8)

The snapshot bank captures about 9 ps after the accept bank launches, and
with the 10 ps hold uncertainty and the 5% derates on the two unshared
branches each copy needed about 15 ps of delay. The capture bank, which
feeds the accept bank through one gate (the reset), is clocked 13 ps after
it, so its paths need none. A later clock on the accept bank alone would
therefore move the buffers onto the 512 capture-to-accept paths, and the
capture bank has to follow it.

Trials
======

Trial A, a table of bank pairs with a lead asked of each (25 ps of the
accept bank over the snapshot bank, 5 ps of the capture bank over the
accept bank, at SS), chose the chains at the tree stage before the macros'
offsets were hung::

  Bank order u_section_monitor.u_tti.u_accept_gate.u_icg over u_section_monitor.u_snap_gate.u_icg: lead -14.8 ps before, 32.6 ps after (3 stages, last BUFx2_ASAP7_75t_SL), asked 25.0 ps
  Bank order u_section_monitor.u_tti.u_capture_gate.u_icg over u_section_monitor.u_tti.u_accept_gate.u_icg: lead -27.6 ps before, 8.2 ps after (2 stages, last BUFx4_ASAP7_75t_SL), asked 5.0 ps

Those delays are intended offsets, and the requirements hold the skew to
80 ps among the flops without one, so the two banks went into the skew
schedule as groups ``tti_accept`` (+25 ps) and ``tti_capture`` (+30 ps)
from the flops' mean, realized by the same chains (commit 19fe9ae). Trial B
ran that commit: the chains met their targets when they were chosen, but
hanging the macros' offsets afterwards loaded the upper tree and lifted
the flops' mean by about 14 ps, and the banks did not move with it. The
tree stage's report gave them +13.3 and +17.6 ps, 12 ps short. Commit
0de6c95 moves the banks once the macros are settled, and trial C ran it::

  Bank offset tti_accept   u_section_monitor.u_tti.u_accept_gate.u_icg    512 flops, target  334.1 ps,  286.7 before,  334.1 after (3 stages, last BUFx2_ASAP7_75t_SL)
  Bank offset tti_capture  u_section_monitor.u_tti.u_capture_gate.u_icg   512 flops, target  339.1 ps,  306.6 before,  337.5 after (2 stages, last BUFx2_ASAP7_75t_SL)

Figures
=======

The arrivals are the placement estimate at SS. Hold buffers are counted as
the instances named ``hold*``.

=======================================  ============  ========  ========
Tree stage                               candidate-01  trial A   trial C
=======================================  ============  ========  ========
Hold buffers, first repair               1,719         1,034     1,236
Hold buffers, after the offsets          3             2         not run
Setup WNS at SS, placement estimate      +55.6 ps      +71.3 ps  not run
Hold WNS at FF                           +5.0 ps       +5.0 ps   not run
Global route stage, hold buffers added   209           60        not run
Hold buffers at global route             1,931         1,096     not run
=======================================  ============  ========  ========

Trial C was stopped after its first hold repair, since the release run had
started with the same flow. Trial A went on through the ``scan_clk`` delay
and global route. Its setup WNS at SS rose by 15.7 ps; which path moved
was not read.

Trial C inserted 202 more buffers than trial A in its first repair. Its
capture bank stood 3.4 ps after the accept bank, against 7.2 ps in trial A,
and the endpoints of its buffer chains included ``snap_counters`` (22
chains, as in candidate-01) and more ``rx_word`` registers (270 chains
against 202). The cause of the ``rx_word`` difference was not traced.

Next
====

Run candidate-03 carries commit 0de6c95 from a clean clone. Its tree
stage, global route and first ECO round give the buffers of this change on
a routed layout (runs/candidate-03.rst).
