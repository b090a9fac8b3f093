=============================================
Run droute-02: routing of the cts-03 database
=============================================

Run droute-02 took the cts-03 tree through ``make eco``'s first stages at
commit 7b7f2bb and later (the files these stages read did not change after
it): global route and repair (``flow/groute.tcl``, four threads), detailed
route (``flow/droute.tcl``, now on twelve threads) and fill, extraction and
GDS (``flow/finish.tcl``).

Global route had no overflow in any of its three passes, and placed hold
buffers until 7.21% of the instances were left to the cap::

  initial: total overflow 0
  design: total overflow 0
  timing: total overflow 0
  Antenna violations: 0

Detailed route took 49 min 53 s of wall time (8 h 45 min of CPU), against
2 h 9 min on four threads in droute-01, and peaked at 18.9 GB. The
violations per iteration were 11,954, 1,098, 585, 10, 2, 2 and 0. It left
312,665 um of wire and 405,812 vias, with no DRC violation, antenna or open
net (``5_route_summary.rpt``).

The table gives the flow's own timing (OpenSTA, slow and fast corners, the
functional SDC with ``scan_en`` free) at each stage.

==========================  ==========  ==========  ==========  ==========
Stage                       SS setup    SS hold     FF setup    FF hold
==========================  ==========  ==========  ==========  ==========
Tree (cts-03), estimated    +53.9 ps    +19.4 ps    +167.6 ps   +5.0 ps
Global route, estimated     +44.1 ps    +20.4 ps    +174.7 ps   +4.6 ps
Final, extracted            +54.4 ps    +11.7 ps    +173.4 ps   -4.2 ps
==========================  ==========  ==========  ==========  ==========

The worst FF hold path after extraction runs from
``u_row_buffer.lane_pick[0][4]`` to ``post_data[51]`` (-4.16 ps, 5.1 ps of
TNS). It is left to the ECO stage, as are the shift-mode hold misses that
the functional SDC does not show.
