===================================================
Run eco-01: hold repair in both modes after routing
===================================================

Run eco-01 is ``make eco`` on the droute-01 layout (``6_final.odb`` with its
SPEF), in three OpenROAD sessions of four threads each: the functional mode's
repair (``7_1_eco_func``), the shift mode's repair (``7_2_eco_shift``) and
one routing of both sets of changes with fill, extraction, netlist and GDS
(``7_3_eco_route``). It answers the hold misses of run signoff-01.

Repair
======

Each repair session times the database from the extracted SPEF, routes the
block globally again so that the nets it touches can be estimated, and
repairs hold with a margin of 3 ps. The shift session reads the SPEF without
the 62 nets that the functional session changed (``flow/spef_drop.py``).

The first two tries of the functional session stopped in ``repair_design``
with ``[ERROR EST-0104] inconsistent parasitics state``: the fillers were
removed after the global-route estimate. With the fillers removed first, the
session ran through. The first shift session saw only 3 endpoints, because
with ``scan_en`` held at 1 by the shift SDC no path into a scan flop's D pin
was timed; the Liberty of ``SDFHx1`` gives D two hold checks conditioned on
``!SE`` and one with no condition, which sign-off times. With ``scan_en`` left
free the session saw the 730 endpoints.

The sessions' own timing, from global-route estimates for the changed nets
and the SPEF for the others:

==================  ===============  ===============  ===============
Session             Corner           Hold WNS before  Hold WNS after
==================  ===============  ===============  ===============
7_1_eco_func        SS               +11.4 ps         +18.8 ps
7_1_eco_func        FF               -3.9 ps          +3.0 ps
7_2_eco_shift       SS               -12.5 ps         +18.8 ps
7_2_eco_shift       FF               -15.4 ps (730)   +3.0 ps
==================  ===============  ===============  ===============

The functional session inserted 31 hold buffers and left setup at +69.0 ps
(SS). The shift session changed 923 cells, new or moved by legalization, and
left shift setup at +497.6 ps. Both stayed under the 7.5% hold-buffer cap
that the session computes.

Routing
=======

The routing session (``7_3_eco_route``) stopped about ten minutes into the
incremental detailed route::

  [ERROR DRT-1231] Pin hrdata[23]$_SDFFE_PN0P_/SE does not have access point.

The pin belongs to a flop that neither repair session touched. The script's
fallback then took up every signal wire and routed the block again from its
guides; its first iteration ended with 11,952 violations, against 11,097 in
droute-01. The machine was replaced before that route finished, and the
run's results, this one's build folder among them, were lost. The ECO was
run again as eco-02 on the rebuilt layout, with a narrower answer to
DRT-1231 in ``flow/eco_route.tcl``: the wires of every net on the named
pin's instance are taken up and the route is run again, up to four times,
before the whole block is rerouted.
