==========================================================
Run cts-03: the AHB-Lite state machine kept, tree rebuilt
==========================================================

Run signoff-01 failed the rtl group on ``hreadyout`` and ``hresp`` (see
runs/signoff-01.rst), and run cts-02 tried synthesis with ``-nofsm``, which
stopped the tree stage with a segmentation fault in OpenSTA. Run cts-03
narrows both: only the state register of ``ohp_ahb_regs`` is kept from
re-encoding (``(* fsm_encoding = "none" *)``), and the tree stage is made to
survive the crash's trigger. Both were run from synthesis in a build folder
of their own, beside a rebuild of the unchanged design on the same machine.

Rebuild of the unchanged design
===============================

The flow from synthesis to the tree with every file as at commit 775493f
repeated runs place-03 and cts-01 exactly: detailed placement +62.4 ps,
TNS 0, ideal hold -2.3 ps; after the tree, SS setup +45.9 ps and hold
+14.4 ps, FF hold +5.0 ps, SLVT share 3.5% of 39,333 cells.

Netlist with the state machine kept
===================================

Synthesis took 60 s and gave flops named ``hreadyout$_SDFF_PN1_`` and
``hresp$_SDFF_PN0_``. ``signoff run --only rtl`` on the placed database
first failed one item::

  FAIL  rtl          5 of 6 items passed, 159 s
        fail macros: 26 of 686 macro inputs differ from the RTL:
        u_corr_queue.u_queue_lo.u_macro/wd_in[19], ...

These are the queue macros' tie-low inputs on the net that synthesis named
after ``scan_out[0]`` (the cause recorded in runs/signoff-01.rst, which
``flow/eco_route.tcl`` renames before the hand-off netlist is written). With
that net renamed the same way in a copy of the placed database, the group
passed::

  PASS  rtl          6 of 6 items passed, 135 s

The tree stage on this netlist then stopped as in cts-02, after the second
round of the clusters' settling::

  Offset queue_read   u_corr_queue.u_queue_hi.u_macro/clk   target  249.9 ps, off by   2.2 ps
  Signal 11 received
  ...
  Segmentation fault

Diagnosis and fix
=================

The clusters of the skew schedule are hung by building and taking down
buffer chains in the database and reading clock-pin arrivals in between.
The stack of both crashes ends in ``ArrivalVisitor::pruneCrprArrivals``,
the part of the incremental arrival update that prunes arrivals for common
path pessimism removal. Pessimism removal changes slack, not the arrival at
a clock pin, so ``flow/cts.tcl`` now turns it off (``sta_crpr_enabled``)
while the clusters are hung and settled, and on again before any repair.

Results
=======

The tree stage then ran through. From ``4_cts.log`` and
``4_cts_skew_schedule.rpt``, estimated parasitics:

===============================  ==============  ==============
Figure                           cts-01          cts-03
===============================  ==============  ==============
SS setup WNS                     +45.9 ps        +53.9 ps
SS hold WNS                      +14.4 ps        +19.4 ps
FF hold WNS                      +5.0 ps         +5.0 ps
SLVT share                       3.5%            3.6% of 39,753
Worst offset error               7.6 ps          7.8 ps
Mean core_clk flop arrival       --              298.3 ps
===============================  ==============  ==============

The committed RTL adds a comment above the attribute. Synthesised from it,
the netlist was byte-identical to the one built here (``cmp``), so the later
stages of this build stand for the committed files. This build is the one
that the flow continues from; the rebuild of the
unchanged design was stopped at global route.
