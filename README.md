# Dietikon-OHP

Dietikon-OHP is the OTUk section overhead processor for one port of a 400G
multirate OTN regenerator. It finds the frame in 128-bit gearbox words at any
bit offset, descrambles it, streams each row to the neighbouring RS(255,239)
decoder, applies the decoder's corrections in its own row buffer, monitors the
SM overhead before and after correction, and sends a regenerated frame to the
RS encoder. It is one flat ASAP7 block, `ohp`, clocked at 1.125 GHz, with ten
SRAM macros and an AHB-Lite register file on a 250 MHz fabric clock.
Release 1.2 added a TIM detection mode (CONTROL[5:4]) and mended four RTL
defects. Release 1.3 mends the frame aligner's hunt after OOF, and is laid
out by a full run of the flow.

![Placed layout of ohp, coloured by unit](doc/images/ohp_place.png)

The picture shows the placed database of run candidate-06 (`3_place.odb`,
`make picture`). A register takes its unit from its name, and a logic cell
takes the unit of most of the registers that its output reaches, or else of
those that drive it. The eight row-buffer macros stand as four facing pairs
in two columns, with the two queue macros between them at the north end. The
aligner (blue) fills the west band. Correction lane 0 (red) is placed in the
column gap below the queue macros, and lane 1 in the north-east corner
beside the queue logic (brown). The regenerator (purple) holds the middle of
the east band, and the register files and monitor counters (pink, cyan,
green) fill the south band. Clock muxes and gates are dark grey, and tap
cells are not drawn.

## Releases

| Release | Commit | Run | Sign-off |
|---|---|---|---|
| 1.0 | e5e11ec | release-1.0 | `SIGNOFF PASS`, 29 groups; `--release` 30 groups |
| 1.1 | 92af101 | candidate-02 | `SIGNOFF PASS`, 28 groups; `--release` 30 groups |
| 1.2 | b34e3fb | candidate-05 | `SIGNOFF PASS`, 29 groups; `--release` 30 groups |
| 1.3 | f9d863b | candidate-06 | `SIGNOFF PASS`, 29 groups; `--release` 30 groups |

Release 1.0 is rebuilt by checking out its commit in a fresh clone, `git
checkout e5e11ec`, and running `make signoff` with an empty build folder
(`runs/release-1.0.rst`). Its design, flow and constraints are those of
commit 85a8336.

Release 1.1 signed off from one clean run (`runs/release-1.1.rst`). Its run,
candidate-02, was `make signoff SIGNOFF_ARGS=--record VIEWS_RUN=release-1.1`
in a fresh clone of commit 92af101 with an empty build folder, 4 h 21 min
from synthesis to the read-back. Every own check passed on `7_eco` and
failed on its bad input, and the hand-off SDC read back within 0.01 ps of
sign-off. `signoff run signoff/ohp.toml --release -j 8` on that build passed
30 groups, its record group 16 of 16 figures. It is rebuilt in the same way
from `git checkout 92af101`. The first candidate, candidate-01 at 202d516,
failed `grid` and `ir` on the `scan_clk` delay buffer's supply pins
(`runs/candidate-01.rst`), which commit 7ee766a fixes. `runs/signoff.csv`
held candidate-02's figures until run candidate-05 renewed it, and holds
run candidate-06's since commit f9d863b. The RTL
changes since the freeze at commit 888b17f are listed in the specification,
section 16.

Commit 0de6c95 added the TTI bank offsets to the skew schedule (run
cts-05). Their run, candidate-03, realized the accept bank's offset 15.6 ps
off at its worst pin against 15 ps on the routed tree of its first ECO
round, and the two rows were left out again. Commit 4ee9fb2 returns the
tree script to release 1.1's.

### Release 1.2: TIM detection mode and four mends

Release 1.2 carries in `rtl/` and `tb/` the TIM_MODE field (CONTROL[5:4],
Interface, section 6.4) and four mends (specification, section 16):

* the descrambler's feedback taps, which were those of the reciprocal of
  the G.709 polynomial;
* the acceptance window of corrections, which now opens in the cycle after
  a row's word 254 is written, so that a decoder may answer before the next
  row starts;
* the dwell that resumes after a failed presync, which now counts the words
  already in the search pipeline;
* the dLOF and dLOM persistence compares, which are now made for the count
  that the current frame start leaves behind.

Each mend has a test that fails on the RTL before it: three in the bench
(`workload`, `low_rate`, `acquire`) and one in a bench of its own at
`POSITIONS` = 32 (`make dwell-check`), since the sign-off bench runs the
block as built.

TIM_MODE was first made as an ECO on release 1.1's routed database. That
stage (`flow/tim_mode.sh`, `flow/tim_mode.tcl`, `flow/eco_patch.py`,
`flow/eco_neighbours.py`, `eco/`, `signoff/ohp_tim_mode.toml`) stays in the
tree outside make and CI. It runs at commit 23c8f74 (`make tim-mode`, then
`make signoff`), where `rtl/` and `tb/` are release 1.1's and the patch
applies to a copy. Its last run, tim-mode-07, signed off the routed patch
before its repair rounds with 27 groups passing and three items missed:
slew at SS on two reused nets (190 ps against 160), `nets_rerouted` at 1,339
against 1,330, and the record. These stand in `signoff/pending` under
`ohp_tim_mode` (runs/tim-mode-07.rst).

Run candidate-05 laid release 1.2 out in a fresh clone with an empty build
folder (`runs/candidate-05.rst`). Synthesis and placement ran at commit
5223903 and `make eco` from the clock trees on at commit 58c06e7, the last
change to the flow, 1 h 52 min in all. `make -o build/ohp/7_eco.odb signoff
SIGNOFF_ARGS=--record VIEWS_RUN=candidate-05` at commit 7462259 ended in

```
SIGNOFF PASS ohp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
```

and every own check passed on `7_eco` and failed on its bad input. With
`runs/signoff.csv` committed as that run wrote it, `signoff run
signoff/ohp.toml --release -j 8` on the same build at commit b34e3fb passed
30 groups, its record group 16 of 16 figures. Release 1.2 is rebuilt in the
same way from `git checkout b34e3fb`.

The tree stage hangs every port register that lies more than 25 ps from its
clock's port-register mean on an offset at that mean, before the first hold
repair (specification, section 7.2). The earlier full run, candidate-04,
had no such step and missed the core_clk port-register skew at SS by 3.9 ps
(`runs/candidate-04.rst`). In candidate-05 the skew is 20.2 ps at SS.

### Release 1.3: hunt after OOF

Release 1.3 mends the frame aligner's hunt after OOF (specification,
section 16). The FAS search runs on a clock that is gated in frame, and its
hit registers keep the compare of the word after the confirmed FAS word. In
the first cycle of OOF, before the registered flush cleared them, the state
machine could take that compare as a hunt hit, so a FAS pattern in that
payload word delayed the realignment by one frame. Commit c7599f7 masks the
hunt in that cycle. The `acquire` run slips the frame by 300 and by 613
words after such an IF and checks each realignment at the word that section
3.1 gives. On the RTL before the mend both come 1,020 words late (run
bench-03). The block's other clock gates feed registers that hold state, or
data behind a valid flag on the free clock, or stay open while any of their
valid flags is set, so none of them shows a held event when it opens.

Run candidate-06 laid release 1.3 out in a fresh clone with an empty build
folder (`runs/candidate-06.rst`). Synthesis and placement ran at commit
c7599f7, the tree stage and routing at commit 7f90eab and `make eco` at
commit a2709ef. Its first two starts failed in the tree stage's offset
chains. Commit 7f90eab starts a chain at its tree net's driver, with two
stages from a far net, and the ECO rounds now trim the chains' drives on the
extracted wires (specification, section 7.2). `make -o build/ohp/7_eco.odb
signoff SIGNOFF_ARGS=--record VIEWS_RUN=candidate-06` at commit a2709ef
ended in

```
SIGNOFF PASS ohp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
```

Every own check passed on `7_eco` and failed on its bad input. The views
read-back failed at first, because `make -o build/ohp/7_eco.odb signoff`
had taken the views of the run's failed second start as up to date. `make
views` on the signed-off `7_eco` wrote them again, and the hand-off SDC then
read back within 0.01 ps of sign-off in all nine sessions. The `signoff`
target now stops unless the views' GDS is that of `7_eco`. With
`runs/signoff.csv` committed as the sign-off wrote it, `signoff run
signoff/ohp.toml --release -j 8` on the same build at commit f9d863b passed
30 groups, its record group 16 of 16 figures. Release 1.3 is rebuilt in the
same way from `git checkout f9d863b`.

![Routed layout, M4 to M7](doc/images/ohp_route.png)

The picture shows M4 to M7 of run candidate-06's GDS (`make picture-route`),
341.4 mm of wire in all.

### Bench after release 1.3

Commit 13f2049 adds two cases to the bench, and the RTL is unchanged (run
bench-04).

* The `acquire` run jumps the MFAS by 64 in frame, and with dLOM set and
  cleared after one frame it expects exactly eight egress rows of AIS. A
  match count left at 3 when OOM ends gives twelve.
* The `defects` run sends PN-11 whose check has 255 ones in every 64 words,
  which must be AIS, and 256, which must not, with the ones on every check
  bit of the word. A second adder stage of the PN-11 check that takes
  wrong bits fails the 255 case as Verilator reads its selection beyond
  the vector, and the 256 case with that selection read as zero.

`make bench-faults` builds the bench on a patched copy of the RTL for each
of these faults and fails unless the named run fails on the copy and
passes on `rtl/`. The bench of release 1.3 passes on all three patches.

Since the sign-off also runs the bench on the netlists, run candidate-07
laid the design out again in a fresh clone with an empty build folder,
from commit 72065b0, and signed it off at commit 39c2de6 with the new bench
(`runs/candidate-07.rst`): `SIGNOFF PASS`, 28 groups, with `lock` not
applicable in the clone and passing in the checkout, and `signoff run
signoff/ohp.toml --release -j 8` passed 30 groups, its record 16 of 16.
`gatesim` passed the new cases on both netlists. Every figure equals
candidate-06's, and `runs/signoff.csv` came out with the same bytes.

## Targets

The targets of the requirements against what has been measured are listed
below (run candidate-07 at commit 39c2de6 gave the same figures), for run candidate-06 (release 1.3, layout of commits 7f90eab and
a2709ef, signed off at commit a2709ef) beside run candidate-05 (release 1.2).

| Target | Requirement | candidate-06 | candidate-05 |
|---|---|---|---|
| core_clk setup, extracted, 5% OCV | no negative slack at 888.9 ps | func +68.9 ps SS, +132.9 TT, +165.5 FF; TNS 0 | +66.8, +126.2, +162.2 |
| Hold, every mode | no negative slack | func +20.4 ps SS, +14.4 TT, +6.8 FF; shift and capture +18.9 SS, +13.9 TT, +6.0 FF | +26.1, +14.6, +7.4; +21.2, +14.6, +7.3 |
| Shift and capture modes (scan_clk) | no negative slack | setup +516.2 ps SS, +610.5 TT, +660.1 FF in both | +502.5, +601.1, +651.3 |
| Port-register skew, core_clk | 44.4 ps (5% of the period) | 27.5 ps at SS, 23.7 TT, 23.4 FF (468 registers) | 20.2, 20.4, 20.7 |
| Throughput | one word a cycle | 1000 words per 1000 cycles | the same |
| Acquisition | ceil(128/POSITIONS) + 2 = 3 frames | within 3 frames at every tested offset (bench acquire) | the same |
| Size | about 49,000 cells (plan) | 35,789 synthesised, 42,304 placed with buffers and ties; POSITIONS = 128 | 35,758, 41,839 |
| SRAM macros | ten | eight 256x64 and two 256x32 | the same |
| Outline | 22,400 um2 at most (locked), near 1.3:1 at 54% | 169.83 x 131.76 um die (22,377 um2), 1.289:1; 54.1% at floorplan, 61.4% routed | the same, 54.1% and 61.2% |
| Signal layers | M1 to M7 | M2 to M7 routed | the same |
| SLVT share | at most 35% of cells | 3.3% (1,414 of 42,278) | 3.3% |
| Insertion delay, skew | 350 ps, 80 ps | core_clk 335.2 ps with offsets, skew 66.5 ps; hclk skew 19.0 ps (SS, extracted) | 341.3, 69.3, 21.2 |
| Skew schedule realization | within 15 ps at SS | rowbuf_read within 8.6 ps, queue_read within 7.2 ps | 9.0, 8.7 |
| Hold buffers | under 8% of cell area (3.0% aimed at) | 3.10% (2,762 buffers, 201.3 um2) | 2.73% (2,426) |
| Data slew, fanout | 160 ps, 32 (specification, section 10.5) | 158.3 ps SS, 134.7 TT, 135.3 FF; fanout 32 | 158.4, 128.7, 125.5; 32 |
| Clock slew | 60 ps | 39.6 ps at TT | 39.4 |
| Static IR drop | 3% a rail, with 3.5 mW a 256x64 and 2 mW a 256x32 macro assumed | 1.42% VDD (10.0 mV), 1.31% VSS | 0.90%, 0.83% |
| Power at TT on the workload | reported | 81.78 mW, 63.9 mW of it macro power (estimate) | 81.46 mW |
| Router DRC, antennas, opens | none | 0, 0, 0 | the same |
| DRC, LVS of the GDS | clean | DRC 0 (258 rules on 48 of 238 windows); LVS 0 opens of 42,455 nets, 0 shorts | the same on 41,990 nets |
| Equivalence, RTL comparison | proved | equiv 6 of 6, rtl 6 of 6 | the same |
| Scan shift simulation | every chain | 8 chains of 969 to 1,107 flops, no error | the same |
| Four-state reset simulation | no unknown control output | none in 400 cycles | the same |
| RTL coverage | 90% lines and branches | 99.4% lines, 98.3% branches | the same |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; two survivors (runs/bench-01.rst) | the same |
| Hand-off constraints | readable without the sign-off command | read back within 0.01 ps of sign-off in 9 sessions, views written again on the signed-off `7_eco` | the same |

Closed by the work of release 1.1 (run candidate-02 unless named):

* The scan chains are ordered by clock-gate bank, six on core_clk and two
  on hclk, 1,105 to 1,106 and 968 flops, with 50 crossings between banks.
  The scan-shift hold buffers fell from 2,751 to 399.
* One buffer on the hclk mux's `scan_clk` input, chosen by the capture
  mode's hold deficit at FF, took the core_clk/hclk pair class from 1,771 to
  656 buffers (run cts-04).
* Data slew and fanout are held to 160 ps and 32 in the SDC and in
  sign-off, and tie cells sit beside their loads.
* The 594 capture endpoints of run eco-04 are traced: nets changed earlier
  in a round were timed without wire, and the shift SDC took its reference
  with the clock gates closed (run eco-05). Both are fixed, and the capture
  session of candidate-01 found 10.
* The chain balance and bank order are checked in every CI run, with a bad
  input that must fail.
* Release 1.1 signs off from one clean run at its commit, with `--release`
  (run candidate-02).

Closed by the work of release 1.2 (run candidate-05 unless named):

* TIM_MODE is in `rtl/` and `tb/`, and the four RTL mends each have a test
  that fails on the RTL before it (run bench-02).
* Release 1.2 signs off from one clean run, with `--release`.
* The core_clk port registers lie within 20.7 ps of their mean at every
  corner, against 44.4, since the tree stage hangs the far ones at the mean
  before the first hold repair.
* Hold buffers are 2.73% of the cell area, under the 3.0% targeted.
* The LEF's 568 signal pins, the ten macros and the 32 M7 supply straps
  equal release 1.1's, compared one by one with its database rebuilt from
  commit 92af101 to the power grid (run candidate-04). Candidate-05's
  power-grid and placed databases have the same bytes as candidate-04's,
  and its LEF the same text.

Closed by the work of release 1.3 (run candidate-06 unless named):

* No hunt hit is taken in the first cycle of OOF, so a compare that the
  gated search held in frame can no longer start a presync. The case that
  showed it fails on the RTL before the mend and passes after (run
  bench-03).
* Release 1.3 signs off from one clean run, with `--release`.
* The offset chains hold the flops' mean through the tree stage's settling
  rounds, and the ECO rounds trim them on the extracted wires: the macro
  offsets lie within 8.6 ps at SS.
* The LEF has the same text as candidate-05's, so pins, macros and supply
  straps are release 1.1's.

Open:

* Hold buffers are 3.10% of the cell area, over the 3.0% aimed at, though
  far under the 8% required. Of the 336 more than in candidate-05, most are
  functional core_clk paths (419 against 234) and D pins on `scan_clk`
  (1,059 against 976), by the classes of `scripts/hold_classes.tcl`. Their
  cause is not traced.
* The ECO of run candidate-06 stopped after three routed rounds with a
  fourth that would still add two hold buffers in the capture mode, so
  capture hold at FF stands at +6.0 ps, under the ECO's 6 ps margin.
* The TIM_MODE ECO at commit 23c8f74 was never signed off after its repair
  rounds, and its three items stay in `signoff/pending`.
* The held-hit case of the `acquire` run has one offset group only
  (`POSITIONS` = 128), a valid word in every cycle, and keeps 16 words
  clear of the 7-cycle boundary, so the boundary itself is not tested
  (runs/bench-03.rst).
* The dwell bench runs at full rate and `POSITIONS` = 32 only. The cut-frame
  cases of dLOF and dLOM accept both outcomes that the specification
  allows, and only the one where the cut frame counts has been seen.
* The macros have a typical view only, so their paths, power and IR drop
  are estimates.
* The DRC deck ran on 48 of the die's 238 windows.
* Two mutants survive (runs/bench-01.rst).
* With the kit's Liberty, plain OpenSTA passes no clock through a clock gate
  whose `scan_en` is held at 1; the read-back uses a run-time copy without
  that condition (integration notes, section 10.3).

`runs/signoff.csv` is written by `signoff run --record` and committed as
that command left it.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/ohp.toml` signs the design off.
It also needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3 with docutils, GNU make and the
ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

This is what `.ci/run` calls on every landing. It runs `signoff run
signoff/ohp.toml --only lock,design,bench,mutants,coverage`, the four-state
reset simulation (`scripts/xcheck_reset.sh`), the resumed-dwell bench and
its bad input (`make dwell-check`, `make dwell-check-bad`), the bench on
copies of the RTL with known faults and its bad input (`make bench-faults`,
`make bench-faults-bad`), the flow through
placement (`make ci-place`), `signoff run --early` on the placed database,
the floorplan and scan check (`scripts/check_floorplan.py`), the same check
on a copy with two banks re-entered in chain 0
(`tests/cases/damage_bank.tcl`), which must fail, and the document check,
and prints a closing line with the counts passed and failed. On a clean
clone of commit d2ec213 with an empty HOME it took 15 minutes, all eleven
passing, 10 of them in the flow through placement.

## Building

| Target | Result |
|---|---|
| `make synth` | `build/ohp/1_synth.v` |
| `make floorplan`, `make pdn` | floorplan, macros, pins and power grid |
| `make place` | scan replacement, global placement, chain stitching by clock-gate bank, detailed placement: `3_place.odb` |
| `make cts` | clock trees, skew schedule and hold repair (`4_1_cts.odb`), then the delay buffer on the hclk mux's `scan_clk` input: `4_cts.odb` |
| `make groute`, `make route`, `make finish` | global and detailed routing, fill, SPEF and GDS: `6_final.odb` |
| `make eco` | rounds of repair in the `func`, `shift` and `capture` modes, each followed by an incremental route of the nets it changed, fill and extraction, until a round changes nothing: `7_eco.odb`, the hand-off layout (`ECO_ROUTE=full` routes every signal net again instead) |
| `make views` | hand-off views from `7_eco`: LEF, Liberty at SS, TT and FF, netlist, SPEF, an SDC for each mode and corner with every port delay as a number, the realized skew schedule, clock figures and a manifest (`VIEWS_RUN` names the run) |
| `make views-readback` | the hand-off SDC read back in plain OpenSTA and compared with the last sign-off run |
| `make signoff` | the views, the whole `signoff` run, the views read-back, `make own-checks` and `make own-checks-bad`; `SIGNOFF_ARGS=--record` also renews `runs/signoff.csv` |
| `make own-checks` | clock tree, cells, scan shift and four-state reset checks on `7_eco` |
| `make own-checks-bad` | the same checks on their bad inputs, each of which must fail |
| `make dwell-check`, `make dwell-check-bad` | the resumed-dwell bench at `POSITIONS` = 32 on `rtl/`, and on a copy with the dwell held during presync, which must fail |
| `make bench-faults`, `make bench-faults-bad` | the bench built on `rtl/` and on a patched copy for each fault in `tests/cases/bench_faults.txt`, whose named run must pass on `rtl/` and fail on the copy; the same with a comment-only patch, which must fail the check |
| `make picture`, `make picture-route` | placement coloured by unit (`PICTURE_DB`, `3_place.odb` unless set), and M4 to M7 of the hand-off GDS |
| `make ci` | the landing checks |

Every stage writes its database and log under `build/ohp`, and a later stage
starts from the database of the one before. `build/` is a working folder and
is never committed. Every result can be rebuilt from the committed files.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | reference model, testbench, four-state bench, own SRAM models |
| `eco/` | the TIM_MODE patch of release 1.1's `rtl/` and `tb/` and the design file of the patched copy, used at commit 23c8f74 only |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the skew schedule |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run tables and run records |
| `tests/cases/` | bad inputs for the own checks, and the RTL faults that the bench must show |
