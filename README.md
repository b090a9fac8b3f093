# Dietikon-OHP

Dietikon-OHP is the OTUk section overhead processor for one port of a 400G
multirate OTN regenerator. It finds the frame in 128-bit gearbox words at any
bit offset, descrambles it, streams each row to the neighbouring RS(255,239)
decoder, applies the decoder's corrections in its own row buffer, monitors the
SM overhead before and after correction, and sends a regenerated frame to the
RS encoder. It is one flat ASAP7 block, `ohp`, clocked at 1.125 GHz, with ten
SRAM macros and an AHB-Lite register file on a 250 MHz fabric clock.

![Placed layout of ohp, coloured by unit](doc/images/ohp_place.png)

The picture shows run place-03: the eight row-buffer macros as four facing
pairs in two columns, the two queue macros between them at the north end, the
aligner (blue) in the west band, the regenerator (purple) in the east band and
the register file, crossings and monitor banks (pink, green) in the south
band. Grey cells are logic that synthesis did not keep under a unit's name.

## Status

The design is not signed off. It is placed at full size, and its clock trees
meet insertion, skew, schedule and hold-buffer targets with parasitics
estimated from placement. Global routing has no overflow and positive slack
at both corners. Detailed routing finished with no DRC violation, antenna
or open net, and the GDS is streamed (run droute-01). The whole `signoff`
run, the hand-off views and the scan shift simulation have not been run on
it yet, so timing with extracted parasitics, power, IR drop, DRC and LVS of
the GDS are still open.
Placement figures come from commit 888b17f (run place-03) and clock-tree
figures from commit c2cc41a (run cts-01), global-route figures from commit
e4f92b4 (run groute-01). The runs are recorded in `runs/`.

The targets of the requirements against what has been measured so far are
listed below.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| core_clk setup, SS, 5% OCV | 888.9 ps, 25 ps uncertainty | +62.4 ps WNS, 0 TNS, ideal clocks | place-03 |
| hclk setup | 4.0 ns, 120 ps uncertainty | met, ideal clocks | place-03 |
| Setup and hold after the clock tree, estimated parasitics | no negative slack | SS setup +45.9 ps, hold +14.4 ps; FF hold +5.0 ps | cts-01 |
| Global route | no overflow | 0 overflow, 22% usage; SS setup +54.1 ps, hold +22.2 ps; FF hold +4.9 ps | groute-01 |
| Setup and hold with extracted parasitics, SS and FF | no negative slack | not run (needs the routed design) | open |
| Throughput | one word a cycle | 1000 words per 1000 cycles | bench workload |
| Acquisition | ceil(128/POSITIONS) + 2 = 3 frames | within 3 frames at every tested offset | bench acquire |
| Size | about 49,000 cells (plan) | 35,138 standard cells and 4,154 taps; POSITIONS = 128, the maximum | place-03 |
| SRAM macros | ten | eight 256x64 and two 256x32 | place-03 |
| Outline | near 1.3:1 at 54% | 169.9 x 131.8 um die, 1.29:1, 54.0% at floorplan, 56.9% placed | place-03 |
| Signal layers | M1 to M7 | M2 to M7 set for signal routing | place-03 |
| SLVT share | at most 35% of cells | 3.5% after clock-tree repair | cts-01 |
| Insertion delay, skew | 350 ps, 80 ps | 310.0 ps, 36.1 ps on the routed tree with extracted SPEF at SS | droute-01 |
| Skew schedule realization | within 15 ps at SS | within 10.7 ps on the routed tree | droute-01 |
| Hold buffers | under 8% of cell area | 3.03% of cell area after routing | droute-01 |
| Static IR drop | 3% a rail | not measured | open |
| Router DRC, antennas, opens | none | 0, 0, 0 | droute-01 |
| DRC, LVS of the GDS | clean | not run | open |
| RTL coverage | 90% lines and branches | 99.5% lines, 98.5% branches at 53bd3c7; measured again by every CI run | bench-03 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; two survivors listed in runs/bench-01.rst | bench-03 |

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
clean clone with an empty HOME it took about 18 minutes.

## Building

| Target | Result |
|---|---|
| `make synth` | `build/ohp/1_synth.v` |
| `make floorplan`, `make pdn` | floorplan, macros, pins and power grid |
| `make place` | scan replacement, global placement, chain stitching, detailed placement: `3_place.odb` |
| `make cts`, `make groute`, `make route`, `make finish` | clock trees, global and detailed routing, fill, SPEF and GDS: `6_final.odb` |
| `make eco` | hold repair in the functional and the shift mode, routing of the changes, fill, netlist, SPEF and GDS: `7_eco.odb`, the hand-off layout |
| `make views` | hand-off views from `7_eco`: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make signoff` | the views, the whole `signoff` run, `make own-checks` and `make own-checks-bad`; `SIGNOFF_ARGS=--record` also renews `runs/signoff.csv` |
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
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the skew schedule |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run tables and run records |
| `tests/cases/` | bad inputs for the own checks |
