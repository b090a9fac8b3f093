==================================================================
Run cts-02: a netlist without FSM re-encoding, stopped at the tree
==================================================================

Run signoff-01 failed the rtl group on ``hreadyout`` and ``hresp``: Yosys's
``fsm`` pass had re-encoded the AHB-Lite state machine of ``ohp_ahb_regs``
and taken the two registered outputs into it. Run cts-02 tried the fix, the
flow from synthesis again with ``synth -nofsm`` in ``flow/synth.tcl`` and
every other file as at commit 677b28c, in a build folder of its own.

Results up to the tree:

* Synthesis: 35,624 cells.
* Detailed placement (``3_place_summary.rpt``): worst setup slack +58.4 ps at
  SS with ideal clocks, on ``dec_raw_valid``, against +62.4 ps in place-03;
  TNS 0.
* Clock tree: ``flow/cts.tcl`` stopped three times at the same point, twice
  on four threads and once from a copy set to one thread, in the second
  round of
  ``settle_clusters`` (the skew schedule's clusters hung again after
  legalization) while timing was updated, with a segmentation fault inside
  OpenSTA::

    Signal 11 received
    Stack trace:
     2# sta::Path::minMax(sta::StaState const*) const in /usr/local/bin/openroad.bin
     3# sta::ArrivalVisitor::pruneCrprArrivals() in /usr/local/bin/openroad.bin
     4# sta::ArrivalVisitor::visit(sta::Vertex*) in /usr/local/bin/openroad.bin
     6# sta::DispatchQueue::dispatch_thread_handler(unsigned long) in /usr/local/bin/openroad.bin

The whole flow from synthesis takes about three and a half hours on four
threads, so with the crash unexplained the change was not landed in this
pass: the layout signed off in this pass is synthesised with the ``fsm``
pass, and the rtl miss stays in ``signoff/pending``. The crash does not
depend on the thread count; what in the netlist or in the incremental
timing after the clusters' buffer edits sets it off is not yet known.
