=================================================================
Run tim-mode-03: reused nets extracted, and an equivalence miss
=================================================================

Run tim-mode-03 repaired the patch's paths at 6 ps, with the 803 new and
rewired nets estimated and the 76 routed nets that only gained a load kept
extracted. Before its route had ended, the sign-off command's equiv, rtl,
structure, crossings and frozen checks were run on its repaired database
(``tim_mode_capture.odb``, not routed) through a scratch configuration. Two
of them failed, and the run was stopped in its route.

Repair
======

The functional session found 18 endpoints under 6 ps and inserted two hold
buffers, and repair_design sized one cell and buffered its net for slew::

  [INFO RSZ-0039] Resized 1 instances.
  [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
  [INFO RSZ-0032] Inserted 2 hold buffers.
  fast  setup WNS    158.2 TNS        0.0  hold WNS      6.0 TNS        0.0

The shift and capture sessions changed nothing. Against the 25 and 25 hold
buffers of run tim-mode-02, the estimate of the routed nets had been the
cause.

Checks on the repaired database
===============================

::

  PASS  structure    7 of 7 items passed
  PASS  crossings    11 of 11 items passed
  FAIL  frozen       6 of 7 items passed
          fail placement: 1 changes: _56599_ (was 144.882 12.15 MX, is 144.828 12.15 MX)
  FAIL  equiv        5 of 6 items passed
          fail registers: 1 of 8572 registers' next states differ from the synthesised netlist: hrdata[4]
  FAIL  rtl          5 of 6 items passed
          fail registers: 1 of 8600 registers' next states differ from the RTL: hrdata[4]
  figures: cells_added=207 cells_removed=191 cells_resized=1 cells_moved=1 nets_rerouted=687

* ``hrdata[4]``: one net of the read multiplexer's new cone was 1 on all
  but 4 of the 18,432 patterns, and it matched a layout net of another
  function that was 1 on the same patterns. The second simulation, on
  other patterns, did not reach the difference either. No other reused
  net had fewer than 64 patterns of either value. A net is now reused only
  where both values occur on 64 patterns or more, which adds two cells to
  the patch (198) and takes four more nets as cone inputs (423).
* ``_56599_``: the patch reused ``_30575_``, the output of this AND4x1, and
  swept the placement buffer that had driven its old loads. The new load
  lay further away, repair_design sized the AND4x1 up for slew, and the
  legalization of the resized cell moved it 0.054 um. The placement step
  of the patch now repairs slew and fanout with every start cell and every
  unchanged net dont_touch, so that such a net is buffered, and clears the
  flags before the repair sessions (runs tim-mode-04 and tim-mode-05 show
  why the flags cannot stay on through them).

No route, timing or own check of this run's layout was made.
