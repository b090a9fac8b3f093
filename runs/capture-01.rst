=========================================================
Run capture-01: the capture mode on the signoff-03 layout
=========================================================

Run capture-01 times the new capture mode (``scan_mode`` high, ``scan_en``
low, ``scan_clk`` in both trees, clock gates following their enables) on the
signoff-03 layout, which was repaired for the functional and shift modes
only. It is ``signoff run signoff/ohp.toml --only timing,crossings -j 4`` at
commit 7f0c7b5, with ``constraints/ohp_capture.sdc`` and the capture entries
of ``signoff/ohp.toml``.

Constraints
===========

The capture SDC is arranged like the shift SDC. ``scan_clk`` runs at the
shift period of 10 ns, and every port has the tester's budget of 2.0 ns each
way from the mean arrival at the registers. No crossing exception of the
functional mode is kept: one clock drives both trees, so the synchronizers,
the data held under the handshakes and ``hresetn`` into the core are timed
for setup and hold as ordinary paths. The only exceptions are the bound on
``core_rst_n`` and its hold false path, as in the other modes.

The first run failed the crossing check, because the ``hresetn``
synchronizer entry marked the port as asynchronous in every mode::

  fail unlisted/capture: 1947 crossings with no [[crossing]] entry:
  hresetn (asynchronous) to u_ahb_regs.u_snapshot.u_gate.u_icg.ENA (scan_clk)

That entry now carries ``modes = ["func"]``, and the core reset has a capture
entry of its own. The second run passed every group it ran (SIGNOFF PARTIAL,
since only two groups were run).

Results
=======

The capture slack per corner is given below. TNS is zero for setup and hold
at every corner, over 18,159 setup and 18,158 hold endpoints.

======  ==========  =========
Corner  Setup WNS   Hold WNS
======  ==========  =========
SS      +513.7 ps   +22.7 ps
TT      +609.0 ps   +12.3 ps
FF      +660.1 ps   +1.8 ps
======  ==========  =========

The worst hold paths at FF are the ``rx_data`` inputs into
``u_frame_align.rx_word`` (+1.75 to +1.78 ps), ``cfg_bus[1090]`` on the hclk
tree into ``cfg_tti_transmit[474]`` on the core tree (+2.2 ps) and
``hresetn`` into the host reset synchronizer (+2.4 ps). 139 endpoints lie
under 5 ps. Capture matches the shift mode within 0.1 ps at three endpoints
and exactly elsewhere: the scan flops' D and SI checks are timed whatever
``scan_en`` is, so the shift mode had already timed these paths.

Bad input
=========

With the case analysis on ``scan_en`` taken out of the capture SDC, the run
ended in SIGNOFF FAIL on the check ``constrained``::

  fail input_delay/capture: 1 inputs have no set_input_delay: scan_en
  fail endpoints/capture: 8618 endpoints are unconstrained: al_col[0]$_DFF_P_/SE ...

Not run
=======

Only the timing and crossing groups were run. The layout was not repaired in
the capture mode, so the thin FF hold margin above is that of signoff-03.
The ECO stage repairs the capture mode from commit 7f813c1 on.
