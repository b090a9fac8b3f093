==================================================================
Run tim-mode-02: repair before the patch's route, first settings
==================================================================

Run tim-mode-02 repeated the stage of run tim-mode-01 with the fixes of the
design review (E1, E2): no input port's own net among the reused nets, and
the three modes repaired before the patch's route. It was stopped once the
repair sessions had run, since they added hold buffers that the patch did
not need.

Patch
=====

The patch took ``net6352``, ``net6353`` and ``net7157`` (the copies of
``hwdata[4]``, ``hwdata[5]`` and ``hresetn`` that logic reads) in place of
the ports' own nets. Its other figures were those of tim-mode-01, with one
net more::

  TIM_MODE: 196 cells added, 191 removed, 0 resized, 0 moved; 879 nets changed or removed

Repair
======

The repair sessions ran at 8 ps, the base's first-round margin, with every
net of the patch estimated from its placement. The first (before) timing of
the functional session and the repair at FF read::

  fast  setup WNS    158.2 TNS        0.0  hold WNS     -8.3 TNS     -108.0
  [INFO RSZ-0046] Found 25 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 25 hold buffers.

The shift session inserted 25 more. Two causes were found:

* 419 of the patch's nets are routed nets that only gained a load, 159 of
  them flop outputs of the accept bank. Their placement estimate is a
  fraction of their extraction (1.5 fF against 7.6 fF on the output that
  feeds ``snap_tti[136]``), so the snapshot copy, release 1.1's tightest
  hold path at +6.9 ps, read -8.3 ps. After routing such a net carries one
  load more and is slower, so these buffers are not needed.
* The 8 ps margin also reached release 1.1's own endpoints between +6.9
  and +8 ps.

Fix
===

The table below compares the repair of this run with that of run
tim-mode-03.

======================================  ==============  ==============
Setting or figure                       tim-mode-02     tim-mode-03
======================================  ==============  ==============
Nets estimated in the repair            879             803 rewired
Nets that only gained loads             estimated       extracted
Hold margin of the repair               8 ps            6 ps
Hold buffers, func and shift sessions   25 and 25       2 and 0
======================================  ==============  ==============

No route, sign-off or own check was run on this run's databases.
