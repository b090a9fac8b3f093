# Dietikon-OHP

Dietikon-OHP is the OTUk section overhead processor for one port of a 400G
multirate OTN regenerator. It finds the frame in 128-bit gearbox words at any
bit offset, descrambles it, streams each row to the neighbouring RS(255,239)
decoder, applies the decoder's corrections in its own row buffer, monitors the
SM overhead before and after correction, and sends a regenerated frame to the
RS encoder. It is one flat ASAP7 block, `ohp`, clocked at 1.125 GHz, with ten
SRAM macros and an AHB-Lite register file on a 250 MHz fabric clock.

![Placed layout of ohp, coloured by unit](doc/images/ohp_place.png)

The picture shows the placed database of run signoff-03 (`3_place.odb`,
`make picture`); run release-1.0 placed the block identically, with
byte-identical placement reports. A register takes its unit from its name, and a logic cell
takes the unit of most of the registers that its output reaches, or else of
those that drive it. The eight row-buffer macros stand as four facing pairs
in two columns, with the two queue macros between them at the north end. The
aligner (blue) fills the west band. Correction lane 0 (red) is placed in the
column gap below the queue macros, but lane 1 went to the north half of the
east band, beside the queue logic (brown) in the north-east corner. The
regenerator (purple) holds the middle of the east band, and the register
files and monitor counters (pink, cyan, green) fill the south band. Clock
muxes and gates are dark grey, and tap cells are not drawn.

## Status

Release 1.0 is signed off. It is the commit that adds
`runs/release-1.0.rst`, tagged `release-1.0`; its design, flow and
constraints are those of commit 85a8336, from which the release run was
made. `make signoff SIGNOFF_ARGS=--record
VIEWS_RUN=release-1.0` in a fresh clone with an empty build folder built
every stage from synthesis to the hand-off views and ended in `SIGNOFF PASS`
with 29 groups passed and four not applicable, in all three modes (run
release-1.0, `runs/release-1.0.rst`). The stages up to `6_final` ran at
commit 12796a9 and the ECO stage, the views and sign-off at commit 85a8336,
which changes none of the earlier stages' inputs. The ECO stage was started
three times, and its record says why. Every own check passes on
`7_eco` and fails on its bad input, and the hand-off SDC read back in plain
OpenSTA agrees with sign-off in every mode and corner. `signoff run
--release` on that build passed as well (30 groups, its record group 16 of
16, commit 5b53c15). `signoff/pending`
is empty. The RTL is frozen at commit 888b17f (specification, section 16).
Figures below come from run release-1.0 unless another run is named.

![Routed layout, M4 to M7](doc/images/ohp_route.png)

The picture shows M4 to M7 of the release-1.0 GDS (`make picture-route`).

The targets of the requirements against what has been measured are listed
below.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| core_clk setup, extracted, 5% OCV | no negative slack at 888.9 ps | func +54.4 ps SS, +137.7 TT, +174.3 FF; TNS 0 | release-1.0 |
| Hold, every mode | no negative slack | func, shift and capture each +22.6 ps SS, +13.4 TT, +6.5 FF | release-1.0 |
| Shift and capture modes (scan_clk) | no negative slack | setup +521.2 ps SS, +614.1 TT, +663.9 FF in both | release-1.0 |
| Throughput | one word a cycle | 1000 words per 1000 cycles | release-1.0 bench |
| Acquisition | ceil(128/POSITIONS) + 2 = 3 frames | within 3 frames at every tested offset | bench acquire |
| Size | about 49,000 cells (plan) | 35,614 cells synthesised, 33,021 routed without buffers and ties, 42,947 with them; POSITIONS = 128, the maximum | release-1.0 |
| SRAM macros | ten | eight 256x64 and two 256x32 | place-03 |
| Outline | 22,400 um2 at most (locked), near 1.3:1 at 54% | 169.83 x 131.76 um die (22,377 um2), 1.289:1, frozen in `flow/floorplan.tcl`; 54.0% at floorplan, 61.2% routed | release-1.0 |
| Signal layers | M1 to M7 | M2 to M7 routed, M8 and M9 unused | release-1.0 |
| SLVT share | at most 35% of cells | 3.3% (1,424 of 42,946) | release-1.0 |
| Insertion delay, skew | 350 ps, 80 ps | core_clk 304.1 ps with offsets, skew 42.8 ps; hclk skew 22.0 ps (SS, extracted) | release-1.0 |
| Skew schedule realization | within 15 ps at SS | rowbuf_read within 13.2 ps, queue_read within 5.9 ps | release-1.0 |
| Hold buffers | under 8% of cell area | 6.78% (6,008 buffers, 438.0 um2) | release-1.0 |
| Clock slew | 60 ps | 47.4 ps at TT | release-1.0 |
| Static IR drop | 3% a rail, with 3.5 mW a 256x64 and 2 mW a 256x32 macro assumed | 1.25% VDD (8.75 mV), 1.19% VSS at 81.3 mW: the workload's power at TT, of which the macros' typical Liberty gives 32.0 mW and the assumption adds 32 mW (estimate) | release-1.0 |
| Router DRC, antennas, opens | none | 0, 0, 0 | release-1.0 |
| DRC, LVS of the GDS | clean | DRC 0 (258 rules on 48 of 238 windows); LVS 0 opens of 43,088 nets, 0 shorts | release-1.0 |
| Equivalence, RTL comparison | proved | equiv 6 of 6, rtl 6 of 6 | release-1.0 |
| Scan shift simulation | every chain | 8 chains of 947 to 1,936 flops, no error | release-1.0 |
| Four-state reset simulation | no unknown control output | none in 400 cycles | release-1.0 |
| RTL coverage | 90% lines and branches | 99.5% lines, 98.5% branches; measured again by every CI run | release-1.0 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; two survivors listed in runs/bench-01.rst | release-1.0 |
| Hand-off constraints | readable without the sign-off command | SDC per mode and corner with port delays as numbers; read back within 0.01 ps of sign-off | release-1.0 |

Closed in this release:

* The outline and the macro block are frozen in the floorplan scripts, and
  the floorplan stops outside 50% to 56% starting utilization.
* The capture mode has its SDC, is repaired by the ECO stage and is timed
  at SS, TT and FF (runs capture-01, release-1.0).
* Hold slack is at least +6.5 ps in every mode and corner (was +1.8 ps in
  shift at FF, signoff-03). The ECO routes only the nets it changed and
  those whose wiring could stop the router on DRT-1231, 7,584 of 43,086,
  and a second round against the extraction changed nothing (run eco-04).
* The tie-low net is renamed at the scan stitch, so `[frozen]` needs no
  exception.
* The hand-off SDC is self-contained and read back (run handoff-01).

Open:

* The macros have a typical view only, so their paths, power and IR drop
  are estimates.
* The DRC deck ran on 48 of the die's 238 windows.
* Hold buffers by class (run hold-01 on signoff-03, and release-1.0): scan
  shift links 2,751, core_clk/hclk pairs under scan_clk 1,771, input ports
  1,012, functional core_clk 474. Their causes are known, chains stitched
  across clock-gate banks and the hclk tree 15 ps early under scan_clk, and
  their fixes, chain order by clock gate and a delayed hclk tree, are not
  applied: both change stages before routing, and the release run had
  started from them.
* Two mutants survive (runs/bench-01.rst).
* The capture session of the ECO found 594 endpoints under its margin that
  the shift session had left; the difference between the two sessions was
  not traced (run eco-04).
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
reset simulation (`scripts/xcheck_reset.sh`), the flow through placement
(`make ci-place`), `signoff run --early` on the placed database, the
floorplan and scan check (`scripts/check_floorplan.py`) and the document
check, and prints a closing line with the counts passed and failed. On a
clean clone with an empty HOME it took about 17 minutes.

## Building

| Target | Result |
|---|---|
| `make synth` | `build/ohp/1_synth.v` |
| `make floorplan`, `make pdn` | floorplan, macros, pins and power grid |
| `make place` | scan replacement, global placement, chain stitching, detailed placement: `3_place.odb` |
| `make cts`, `make groute`, `make route`, `make finish` | clock trees, global and detailed routing, fill, SPEF and GDS: `6_final.odb` |
| `make eco` | rounds of repair in the `func`, `shift` and `capture` modes, each followed by an incremental route of the nets it changed, fill and extraction, until a round changes nothing: `7_eco.odb`, the hand-off layout (`ECO_ROUTE=full` routes every signal net again instead) |
| `make views` | hand-off views from `7_eco`: LEF, Liberty at SS, TT and FF, netlist, SPEF, an SDC for each mode and corner with every port delay as a number, the realized skew schedule, clock figures and a manifest (`VIEWS_RUN` names the run) |
| `make views-readback` | the hand-off SDC read back in plain OpenSTA and compared with the last sign-off run |
| `make signoff` | the views, the whole `signoff` run, the views read-back, `make own-checks` and `make own-checks-bad`; `SIGNOFF_ARGS=--record` also renews `runs/signoff.csv` |
| `make own-checks` | clock tree, cells, scan shift and four-state reset checks on `7_eco` |
| `make own-checks-bad` | the same checks on their bad inputs, each of which must fail |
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
| `constraints/` | SDC for the `func`, `shift` and `capture` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the skew schedule |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run tables and run records |
| `tests/cases/` | bad inputs for the own checks |
