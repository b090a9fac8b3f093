===================================================
Run eco-05: capture and shift sessions of one round
===================================================

In round 1 of run eco-04 the capture session found 594 hold endpoints under
its 8 ps margin at FF, although the shift session before it had ended at
+8.0 ps on the same layout. Run eco-05 replays the two sessions on the
release-1.0 databases (``7_1_shift.odb`` with ``7_1_capture.spef`` at SS, TT
and FF) at commit e5e11ec, each under its own SDC, and lists the worst FF
hold path of every endpoint. The release-1.0 logs read::

  7_1_shift_before:   fast  hold WNS  -18.2 TNS -3765.0
  [INFO RSZ-0046] Found 903 endpoints with hold violations.
  7_1_shift_after:    fast  hold WNS    8.0 TNS     0.0
  7_1_capture_before: fast  hold WNS  -20.5 TNS   -30.7
  [INFO RSZ-0046] Found 594 endpoints with hold violations.

The difference is not one of modes. The ECO's shift session leaves
``scan_en`` free, so it times D pins, SI pins and the paths between the two
trees on ``scan_clk`` as capture does, and both SDCs time the same 18,158
endpoints with a hold check in each. The 594 have two causes.

Causes
======

The table below sorts the 594 endpoints by cause.

=====================================================  =========  ===================================
Cause                                                  Endpoints  Slack in shift against capture
=====================================================  =========  ===================================
Nets changed by an earlier session timed without wire  529        the same, under the margin in both
Port reference of the shift SDC 5.4 ps late            65         5.1 ps better, over the margin
=====================================================  =========  ===================================

Each ECO session reads the extracted SPEF, which ``flow/spef_drop.py`` has
cleared of the nets that earlier sessions of the round changed, then
estimates every net from the global route and reads the SPEF once more. The
second read drops the estimate of every net that the SPEF lacks, so those
nets were timed with their pin capacitance alone. On
``u_row_buffer.lane_pick[0][4]`` to ``post_data[51]`` the QN net read
1.012 fF and no wire delay in place of 4.221 fF and 1.5 ps. The shift
session repaired its own new nets against their estimate, and the capture
session then saw the same nets without wire. Of the 529 paths, 515 hold a
net changed in the shift session. The other 14 hold only nets changed in
the functional session or none, and the shift session reported them at
+8 ps or more although the replay puts them under the margin in both modes.
That difference was not traced.

``constraints/ohp_shift.sdc`` took its port reference (``at_mean_arrival``)
after holding ``scan_en`` at 1. OpenSTA passes no rising edge through the
kit's ICG with its test enable at 1, so the mean was taken over the 2,837
free flops (192.96 ps at FF) in place of all 8,568 (187.63 ps), and the
shift session's input paths had 5.1 ps more hold slack than capture's. The
sign-off command clocks all 8,578 clock pins in shift (release-1.0, check
``clocks``, item ``tree/shift``), so this was a fault of the flow's sessions
only.

Fix
===

``flow/eco_repair.tcl`` now estimates the nets of ``ECO_NETS_IN`` again
after the second SPEF read and invalidates the delays, and
``constraints/ohp_shift.sdc`` takes the reference before ``scan_en`` is held.
The replay of the shift session with both fixes gives the figures below at
FF.

=============================================  =====================
Shift-mode replay at FF                        Worst hold
=============================================  =====================
Reference taken before ``scan_en`` is held     -20.503 ps (capture's)
Nets of ``7_1_shift.nets`` estimated again     +3.084 ps
=============================================  =====================

The first line equals the capture session's own figure, so the two SDCs now
take the same reference. The second shows that the 529 endpoints were
repaired against wire that the capture session did not see, so round 1 of
run eco-04 placed hold buffers on paths that already met the margin. The
effect on the number of hold buffers is measured in run release-1.1.
