=========================================================
Run signoff-01: first whole sign-off of the routed layout
=========================================================

Run signoff-01 is ``signoff run signoff/ohp.toml -j 8`` at commit ee2df9a on
the droute-01 layout (``6_final.odb`` and ``6_final.gds``), both modes, the
SS, TT and FF corners with parasitics extracted from the final layout. It took
17 min 35 s of wall time. Verdict: ``SIGNOFF FAIL``, 23 groups passed;
structure, crossings, slack, equiv, rtl and record failed.

Failed items
============

The tool's own lines, shortened where the list of names runs on::

  fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input":
       haddr[0], haddr[1], hsize[0], hsize[1], hsize[2] and 1 more
  fail drivers: 1 nets with drivers that can fight not listed under [[allow]]
       what = "drivers": scan_out[0]
  fail hold/func/FF: -0.003909 ns (at least 0), scan_in[1] to snap_counters[23]$_DFF_P_/SI;
       2 of 17835 endpoints miss, by 0.004534 ns in all
  fail hold/shift/SS: -0.018511 ns (at least 0), hresetn to
       u_core_regs.u_host_reset_sync.first_stage$_DFF_P_/D; 1 of 17849 endpoints miss
  fail hold/shift/TT: -0.017816 ns (at least 0), ... 46 of 17849 endpoints miss, by 0.1331 ns in all
  fail hold/shift/FF: -0.021271 ns (at least 0), ... 563 of 17849 endpoints miss, by 2.65 ns in all
  fail unlisted/func: 1591 crossings with no [[crossing]] entry
  fail macros (equiv): 26 of 686 macro inputs differ from the synthesised netlist:
       u_corr_queue.u_queue_lo.u_macro/wd_in[19] ... and 21 more
  fail registers (rtl): 2 of 8594 registers' next states differ from the RTL: hreadyout, hresp
       (points.txt: unmatched registers hreadyout, hresp; only in the final
       netlist: _59169_, _59170_, _59171_)

Diagnosis and fixes
===================

Crossings and unread inputs
  No ``[[crossing]]`` entry had been written. The entries added to
  ``signoff/ohp.toml`` follow the Dietikon-OHP Specification, section 9: the
  core reset as a reset scheme in the functional mode, every toggle and
  level through ``ohp_sync`` as synchronizers, ``hresetn`` into the core's
  synchronizer as a synchronizer of its own (naming it in the main entry
  made it asynchronous everywhere, and its synchronous use in the hclk
  domain then failed the scheme), and the shadow and snapshot registers as
  qualified data. ``signoff run --only crossings`` with them, at commit
  8073113, passed 7 of 7 items. The six unread AHB-Lite inputs are listed under ``[[allow]]`` with
  the Interface, section 6.1 as reason.

scan_out[0] and the queue macros' tie-low inputs
  One net cause behind ``drivers``, ``equiv/macros`` and ``rtl/macros``, and
  behind chain 0 of the scan shift simulation (run scan-01). Synthesis named
  the shared tie-low net after ``scan_out[0]``. Port buffering moved the port
  onto a net of its own, and the scan stitch took the port off the tie-low
  net, which kept the name. The database is correct, but a Verilog netlist
  written from it joins the tie-low net (``wd_in[19:31]`` of both queue
  macros) to the port ``scan_out[0]``, which the last flop of chain 0
  drives. The ECO's routing session (``flow/eco_route.tcl``) now renames a
  net that carries a port's name without reaching that port before any
  netlist is written.

Hold in the functional mode at FF
  The scan input ``scan_in[1]`` reaches the first flop of chain 1 with
  3.9 ps too little delay under its 0 to 100 ps budget. The flow's own
  timing of ``6_final.odb`` with the SPEF read once per corner gave the
  same -3.9 ps, so the flow sees it, but finishing repaired nothing.

Hold in the shift mode
  The flow repaired hold in the functional mode only. In the shift mode both
  domains run on ``scan_clk``, so the crossing paths from the hclk shadow
  registers into the core's configuration (false for hold in the functional
  mode) become paths of one clock: the bus tree reaches its flops about
  40 ps before the core tree reaches the capture flops, and the D-pin hold
  check of 563 endpoints fails at FF. The input ``hresetn`` into its core
  synchronizer misses by 21.3 ps at FF (18.5 ps at SS) for the same reason. The ECO now repairs
  hold in each mode in a session of its own (``flow/eco_repair.tcl``) and
  routes both sets of changes once.

rtl: hreadyout and hresp
  The synthesised netlist has three flops with generated names
  (``_59169_`` to ``_59171_``) and no flops named ``hreadyout`` or ``hresp``
  in the form that the comparison with the RTL pairs: Yosys's ``fsm`` pass
  re-encoded the AHB-Lite state machine of ``ohp_ahb_regs`` and took the two
  registered outputs into it. ``equiv`` against the synthesised netlist
  proves all 8,575 registers, and gate-level simulation of the twelve bench
  runs passes, so the netlist is believed to be correct, but the rtl check
  is not met on this layout. The fix is synthesis with ``-nofsm``, which
  needs the whole flow again.

Figures of this run
===================

===========================  =========  =========  =========
Figure                       SS         TT         FF
===========================  =========  =========  =========
func setup WNS               +68.9 ps   +133.4 ps  +165.1 ps
func hold WNS                +11.3 ps   +3.7 ps    -3.9 ps
shift setup WNS              +505.9 ps  +602.4 ps  +654.9 ps
shift hold WNS               -18.5 ps   -17.8 ps   -21.3 ps
===========================  =========  =========  =========

Passed groups: DRC of the GDS (258 rules on 48 of 238 windows, 0 violations), LVS
(0 opens, 0 shorts of 39,714 nets), static IR drop 0.88% on VDD and 1.19%
on VSS (limit 3%), power 81.2 mW at TT on the workload (macros 64.0 mW as
their Liberty gives it), routing, electrical, clocks (clock skew 50.6 ps,
clock slew 33.1 ps), constrained, exceptions, sdc, bench, mutants (29 of
30), coverage (99.5% lines, 98.5% branches), gate-level simulation, macros
(placement, LEF, Liberty and models of the macros; the macro inputs that
failed are items of equiv and rtl), grid and placement.

The 64.0 mW of the macros is what their Liberty gives at the workload's
activity, twice the 32 mW that the Dietikon-OHP Specification, section 11
budgets for them. The drop stays under the limit with it.

Also failed: ``record`` (an error, not a figure): ``runs/signoff.csv`` had no
row for ``ohp`` yet. The hand-off run is made with ``--record``.
