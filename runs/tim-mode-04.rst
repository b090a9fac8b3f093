=============================================================
Runs tim-mode-04 and 05: start cells dont_touch in the repair
=============================================================

Run tim-mode-04 made every start cell dont_touch after the patch's
placement, so that no repair could size one. Its functional repair session
stopped at the first hold endpoint::

  [INFO RSZ-0046] Found 18 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -3.793 |  -9.499 | snap_tti[167]$_DFF_P_/D
  [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
  [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_section_monitor.accepted_tti\[167\]$_SDFF_PP0_/QN'.

The hold repair inserts no buffer beside a dont_touch cell, and every flop
was one, so it found no load to buffer. Run tim-mode-05 flagged only the
start cells that drive a changed net, among them the accept bank's flops
whose outputs the patch reuses, and stopped at the same endpoint with the
same error after six minutes: the driver of the hold path was flagged.

From run tim-mode-06 the flags serve only a slew and fanout repair inside
the patch's placement step (``flow/tim_mode.tcl``), with every start cell
and every unchanged net dont_touch, and are cleared before the repair
sessions, whose hold repair then runs as in release 1.1. The patch of both
runs was that of tim-mode-06 (198 cells added, 191 swept, 423 nets reused).
