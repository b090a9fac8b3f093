==============================================
Run eco-02: hold repair and the ECO's routing
==============================================

Run eco-02 is ``make eco`` on the droute-02 layout: the functional mode's
repair (``7_1_eco_func``) and the shift mode's (``7_2_eco_shift``), each in
an OpenROAD session of four threads at the SS, TT and FF corners with a
hold margin of 5 ps, then the routing of the changes with fill, extraction,
netlist and GDS (``7_3_eco_route``, twelve threads).

Repair
======

The sessions' own timing, with the extracted SPEF for every net that no
session changed and global-route estimates for the rest, is given below.

================  ======  ===============  ===============
Session           Corner  Hold WNS before  Hold WNS after
================  ======  ===============  ===============
7_1_eco_func      SS      +11.7 ps         +21.0 ps
7_1_eco_func      TT      +3.5 ps          +10.7 ps
7_1_eco_func      FF      -4.2 ps          +5.0 ps
7_2_eco_shift     SS      -15.9 ps         +21.0 ps
7_2_eco_shift     TT      -14.5 ps         +10.7 ps
7_2_eco_shift     FF      -18.2 ps         +4.1 ps
================  ======  ===============  ===============

The functional session found 189 endpoints inside the margin, inserted 123
hold buffers and left setup at +54.4 ps (SS). The shift session found 863,
of which the worst was ``hresetn`` into the core's reset synchronizer, and
stopped 0.9 ps short of the margin at FF::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

It grew the cell area by 0.7%, and legalization then moved 1,274 new and
resized cells by 2.6 um at most. Both sessions kept under the 7.5% cap on
hold buffers that they compute.

Routing
=======

The first routing session took up the wires of the changed nets and routed
incrementally. It stopped in its third iteration, after about 40 minutes,
with 536 violations left from the second::

  [ERROR DRT-1231] Pin u_corr_engine.g_lane\[1\].u_lane.resolved\[1\]\[3\]$_SDFF_PP0_/SI
  does not have access point

The flop named is one that neither repair session changed. The script took
up the wires of the five nets on that flop and started the route again, but
each new start costs the same 40 minutes with no bound on how often the
error returns. The session was stopped and the stage now routes every signal
net again from the guides (``ECO_ROUTE = full`` in the Makefile), as
droute-02 did in 50 minutes. An earlier try of the incremental route had
never reached the router: the braced command given to ``tee`` stopped Tcl
first, and the stage fell back to the full route.

The full route took 57 min 51 s of wall time (9 h 46 min of CPU) and peaked
at 19.0 GB. The violations per iteration were 11,959, 1,076, 509, 20, 6, 6
and 0. It left 313,300 um of wire and 412,124 vias, with no DRC violation,
antenna or open net (``7_eco_summary.rpt``). The port net that synthesis
had named after ``scan_out[0]`` was renamed as planned::

  ECO: net scan_out[0] renamed scan_out_0_net, since port scan_out[0] lies on scan_out[0]3031

The flow's own timing of ``7_eco.odb`` with its extracted SPEF, in the
functional mode, is given below (``7_eco_final.rpt``).

==========  ==========  ==========  ==========  ==========
Database    SS setup    SS hold     FF setup    FF hold
==========  ==========  ==========  ==========  ==========
6_final     +54.4 ps    +11.7 ps    +173.4 ps   -4.2 ps
7_eco       +48.4 ps    +17.8 ps    +174.3 ps   +2.8 ps
==========  ==========  ==========  ==========  ==========

The shift mode and the TT corner are timed only by the sign-off run
(signoff-02).
