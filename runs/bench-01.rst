=====================================
Run bench-01: bench and mutants
=====================================

The bench and the mutant draw were run with ``signoff run signoff/ohp.toml
--only design,bench,mutants -j 4`` at commit 31c6f33. All twelve runs ended
in BENCH PASS in 17.4 s together, and the workload run printed
``FIGURE words_per_kcycle 1000``. Coverage was last measured at commit
4dff997 with 99.1% of lines and 98.3% of branches, and is measured again by
every CI run.

The mutant figures are given below.

==========================  ===========  ===========
Draw                        First run    bench-01
==========================  ===========  ===========
All modules (bar 26 of 30)  27 of 30     28 of 30
Control logic (14 of 20)    18 of 20     19 of 20
==========================  ===========  ===========

The first run was at commit 4dff997, and the RTL changes of commit 888b17f
moved part of the draw. Survivors of the first run got new checks: commits
and snapshots held by the automatic commit, the egress BIP-8 after a frame cut
by a realignment, the exact two-cycle ERROR response, and the uncorrectable
codeword counter driven past 1,024 between snapshots.

A later draw at commit 888b17f left mutant 19, ``clk_scan`` stuck at 1 on the
core clock multiplexer, which shows only with ``scan_mode`` high. The
registers run now clocks both domains from ``scan_clk`` in scan mode and
completes a commit and a snapshot there, and catches it (29 of 30 and 19 of
20 in ``build/signoff-tb3``, twelve runs in 20.5 s).

Two mutants survive, and each stays listed here. Both were taken up again
at commit 53bd3c7 (``signoff run signoff/ohp.toml --only
lock,design,bench,coverage,mutants -j 4``). No check at the ports that the
Interface or the Specification supports catches either of them.

* 29, ``state[2]`` stuck at 0 where the data phase state machine decodes
  its idle states. The read wait state (code 4) then decodes as idle, which
  matters only when a transfer is accepted in it, that is with ``hready``
  high while this slave holds ``hreadyout`` low for a read behind a write.
  On an AHB-Lite fabric ``hready`` follows the slave that owns the data
  phase, so no bus presents this. A stand-alone simulation of the mutated
  netlist, with ``hready`` forced high in that cycle and a COMMIT write in
  its address phase, shows the difference. The RTL ends the write at once
  with OKAY and starts no commit, and the mutant holds ``hreadyout`` low for
  the 60 cycles simulated. Neither is what the Interface, sections 6.1 and
  6.2, gives for a COMMIT write, so a check written from the documents for
  this input would fail on the RTL as well. No check is added for it.
* 102, the lane clock gate's enable stuck at 1. The gating is described in
  the Specification, section 5.2, but it changes only the clock of lane 0's
  pipeline registers. With the gate's other terms low no valid flag can
  rise, and the registers that load on the extra edges (``flight_slot``,
  the held entries and ``read_hit``) reach only the row macros' address
  pins while their enables are low, and are written again before use. An
  assertion on the enable has to reach inside the design. The design check
  refuses it (``bench/inside: 1 places where the bench reaches inside the
  design``), and the flattened netlists that gate-level simulation runs the
  bench on have no such path, so it is not added.

The registers run now drives the bus inputs that a fabric can present and
the bench had never used (Interface, section 6.1). ``hready`` comes from a
fabric multiplexer with a second slave, whose transfers go in front of the
register accesses at random with zero to three wait states. Free address
phases show IDLE or BUSY with ``hsel`` high on COMMIT, SNAPSHOT, CONTROL,
IRQ_ENABLE and TTI_EXPECTED. Six commits and a snapshot run in this mode,
and the run fails if no address phase was held by the second slave. With
seed 1 it makes 196 transfers to the second slave, and 158 cycles of a
register access are held by its wait states.

The new checks were seen to fail on two copies of the register file kept
outside the repository. With ``hready`` taken out of the transfer start,
commits start in the second slave's wait states and the run ends with 7
mismatches. With ``htrans[1]`` taken out, IDLE and BUSY are taken as
transfers and the run ends with 1,018. The bench of commit 43d863a passes both.
Neither fault is in the draw, so the mutant figures are unchanged.

The figures before and after the change are given below.

==========================  ===========  ===========
Figure                      43d863a      53bd3c7
==========================  ===========  ===========
All modules (bar 26 of 30)  29 of 30     29 of 30
Control logic (14 of 20)    19 of 20     19 of 20
Line coverage               99.5%        99.5%
Branch coverage             98.5%        98.5%
Twelve bench runs           22.9 s       21.9 s
Registers run               0.31 s       0.57 s
==========================  ===========  ===========

Gate-level simulation was not run on the new bench.
