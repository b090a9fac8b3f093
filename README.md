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
`make picture`). A register takes its unit from its name, and a logic cell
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

The design is signed off. `make signoff SIGNOFF_ARGS=--record` in a fresh
clone with an empty build folder built every stage from synthesis to the
hand-off views and ended in `SIGNOFF PASS` with 29 groups passed and four
not applicable (run signoff-03, flow files of commit 52e6b55, sign-off at
commit df7af9e, 3 h 27 min). Every own check passes on `7_eco` and fails on
its bad input. `signoff run --release` on that build passed as well
(30 groups, commit c289900). `signoff/pending` is empty. The RTL is frozen at commit
888b17f, with one change since and its reason (specification, section 16).
Figures below come from the runs named, recorded in `runs/`.

![Routed layout, M4 to M7](doc/images/ohp_route.png)

The picture shows M4 to M7 of the signoff-03 GDS (`make picture-route`).

The targets of the requirements against what has been measured are listed
below.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| core_clk setup, extracted, 5% OCV | no negative slack at 888.9 ps | func +56.2 ps SS, +140.0 TT, +173.7 FF; TNS 0 | signoff-03 |
| Hold, functional mode | no negative slack | +22.7 ps SS, +13.5 TT, +5.7 FF | signoff-03 |
| Shift mode (scan_clk) | no negative slack | setup +513.7 ps SS; hold +22.7 SS, +12.3 TT, +1.8 FF | signoff-03 |
| Throughput | one word a cycle | 1000 words per 1000 cycles | signoff-03 bench |
| Acquisition | ceil(128/POSITIONS) + 2 = 3 frames | within 3 frames at every tested offset | bench acquire |
| Size | about 49,000 cells (plan) | 35,614 cells synthesised, 33,021 routed without buffers and ties, 42,618 with them; POSITIONS = 128, the maximum | signoff-03 |
| SRAM macros | ten | eight 256x64 and two 256x32 | place-03 |
| Outline | near 1.3:1 at 54% | 169.83 x 131.76 um die (22,377 um2), 1.289:1, 54.0% at floorplan, 61.1% routed | signoff-03 |
| Signal layers | M1 to M7 | M2 to M7 routed, M8 and M9 unused | signoff-03 |
| SLVT share | at most 35% of cells | 3.3% (1,424 of 42,617) | signoff-03 |
| Insertion delay, skew | 350 ps, 80 ps | core_clk 302.8 ps with offsets, skew 42.8 ps; hclk skew 22.4 ps (SS, extracted) | signoff-03 |
| Skew schedule realization | within 15 ps at SS | rowbuf_read within 12.7 ps, queue_read within 5.9 ps | signoff-03 |
| Hold buffers | under 8% of cell area | 6.43% (5,679 buffers) | signoff-03 |
| Clock slew | 60 ps | 48.8 ps at TT | signoff-03 |
| Static IR drop | 3% a rail | 1.26% VDD, 1.19% VSS, macros from their typical view (estimate) | signoff-03 |
| Power | IR drop at the workload's power plus 3.5 mW a 256x64 macro and 2 mW a 256x32 macro (specification, section 11) | 81.3 mW at TT with that addition, IR drop 1.26% VDD and 1.19% VSS. Macros 64.0 mW, of which 32.0 mW from their typical Liberty (estimate) | signoff-03 |
| Router DRC, antennas, opens | none | 0, 0, 0 | signoff-03 |
| DRC, LVS of the GDS | clean | DRC 0 on 48 of 238 windows; LVS 0 opens of 42,759 nets, 0 shorts | signoff-03 |
| Equivalence, RTL comparison | proved | equiv 6 of 6; rtl 6 of 6 | signoff-03 |
| Scan shift simulation | every chain | 8 chains of 947 to 1,936 flops, no error | signoff-03 |
| Four-state reset simulation | no unknown control output | none in 400 cycles | signoff-03 |
| RTL coverage | 90% lines and branches | 99.5% lines, 98.5% branches; measured again by every CI run | signoff-03 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; two survivors listed in runs/bench-01.rst | signoff-03 |

Open:

* The macros have a typical view only, so their paths, power and IR drop
  are estimates. Their 64.0 mW in the power figure is 32.0 mW from that
  view plus the 32 mW that the specification, section 11, adds for the
  IR-drop analysis.
* The capture mode (scan_en low on scan_clk) has no SDC and is not timed.
* Two mutants survive (runs/bench-01.rst).
* Shift-mode hold at FF passes by 1.8 ps, with three endpoints from input
  ports under 2 ps. The ECO's full reroute took up to 6 ps from the repair
  session's estimate (run eco-03), so a change upstream of the ECO stage
  can bring the miss back.
* The ECO stage routes every signal net again (about an hour), since the
  incremental route stopped on DRT-1231 (run eco-02).
* The DRC deck ran on 48 of the die's 238 windows.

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
