#!/usr/bin/env python3
# ============================================================================
# views_handoff.py         Hand-off SDC, read-back and tree figures
# ============================================================================

import argparse
import csv
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# The views carry the layout's netlist and parasitics, and the written delays
# are rounded to 0.001 ps, so the read-back must give the sign-off run's
# slack and each port's slack in the layout's own session. The tolerance
# only covers that rounding (sign-off figures are given to 0.001 ps).
SIGNOFF_TOLERANCE_PS = 0.01
PORT_TOLERANCE_PS = 0.01


# With scan_en held at 1 OpenSTA takes this condition as true and drops the
# unconditional GCLK arc, the only one with a rising edge. Every session here
# reads the ICG cells from a copy without the condition, as sign-off does.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def source_modes():
    names = sorted(Path("constraints").glob("ohp_*.sdc"))
    return [path.stem[len("ohp_"):] for path in names if path.stem != "ohp_common"]


def run(command, log, env):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **env})
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise RuntimeError(f"{' '.join(command)} failed, see {log}:\n" + "\n".join(tail))
    text = Path(log).read_text()
    unmatched = [line for line in text.splitlines() if "not found" in line]
    if unmatched:
        raise RuntimeError(f"{log}: constraints match nothing:\n" + "\n".join(unmatched[:10]))


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            slacks[(row["kind"], row["name"])] = row
    if ("design", "ohp") not in slacks:
        raise RuntimeError(f"{path}: no design row")
    return slacks


# ----------------------------------------------------------------------------
# Clock-gate Liberty
# ----------------------------------------------------------------------------

def corner_libraries():
    script = ("source flow/setup.tcl\n"
              "dict set corner_tag typical TT\n"
              "foreach corner {%s} { puts \"$corner [corner_libs $corner]\" }\n" % " ".join(CORNERS))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("flow/setup.tcl gives no Liberty files:\n" + result.stderr)
    libraries = {}
    for line in result.stdout.splitlines():
        corner, *files = line.split()
        libraries[corner] = files
    if set(libraries) != set(CORNERS):
        raise RuntimeError(f"flow/setup.tcl gives Liberty for {sorted(libraries)} only")
    return libraries


def without_gate_condition(lines):
    groups = []
    cells = 0
    removed = 0
    kept = []
    for line in lines:
        if line.strip() == GATE_CONDITION and len(groups) >= 3 and groups[-1][0] == "timing" \
                and groups[-2] == ("pin", "GCLK") and groups[-3][0] == "cell" \
                and groups[-3][1].startswith("ICGx"):
            removed += 1
            continue
        kept.append(line)
        opened = line.count("{")
        if opened:
            match = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?", line)
            groups.append((match[1], match[2].strip()) if match else ("", ""))
            if groups[-1][0] == "cell" and groups[-1][1].startswith("ICGx"):
                cells += 1
            groups += [("", "")] * (opened - 1)
        for _ in range(line.count("}")):
            if not groups:
                raise RuntimeError(f"unbalanced braces at: {line.strip()}")
            groups.pop()
    return kept, cells, removed


def write_gate_liberty(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.lib"):
        old.unlink()
    for corner, files in corner_libraries().items():
        written = 0
        for name in files:
            path = Path(name)
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                text = handle.read()
            if not re.search(r"^\s*cell\s*\(\s*\"?ICGx", text, re.M):
                continue
            lines, cells, removed = without_gate_condition(text.splitlines(keepends=True))
            if removed != cells:
                raise RuntimeError(f"{path}: {cells} ICG cells but {removed} GCLK conditions taken out")
            target = folder / path.name.removesuffix(".gz")
            with open(target, "w") as handle:
                handle.write(f"/* Written by scripts/views_handoff.py from {path}: the GCLK timing arcs "
                             f"of the ICG cells without their when condition */\n")
                handle.writelines(lines)
            written += 1
        if not written:
            raise RuntimeError(f"no ICG cell in the Liberty of corner {corner}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The sign-off run must have timed this layout with these constraints
def signoff_figures(report, modes):
    data = json.loads(Path(report).read_text())
    inputs = data.get("inputs", {})
    stale = []
    for path in ["build/ohp/7_eco.odb"] + [f"constraints/ohp_{mode}.sdc" for mode in modes]:
        if path not in inputs:
            stale.append(f"{path} is not an input of {report}")
        elif inputs[path] != sha256(path):
            stale.append(f"{path} has changed since {report}")
    return data["figures"], stale


# Each clock's reference register in the constraints as sign-off read them
def signoff_references(report, mode, tag):
    path = Path(report).parent / "timing" / mode / tag / "effective.sdc"
    if not path.is_file():
        return None
    found = {}
    pattern = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]")
    for line in path.read_text().splitlines():
        match = pattern.search(line)
        if match:
            found.setdefault(match[1], set()).add(match[2])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modes", default="", help="modes, default: every constraints/ohp_MODE.sdc")
    parser.add_argument("--views", default="build/ohp/views")
    parser.add_argument("--work", default="build/ohp/views_work")
    parser.add_argument("--signoff", default="build/signoff/ohp/report.json",
                        help="report.json of the sign-off run to compare with")
    parser.add_argument("--stage", choices=["write", "readback", "compare", "all"], default="all",
                        help="compare: the sessions' existing tables only")
    parser.add_argument("--sdc-dir", default="", help="read back these SDC files, write no views")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    args = parser.parse_args()

    modes = args.modes.split() or source_modes()
    if not modes:
        sys.exit("no mode: no constraints/ohp_MODE.sdc and no --modes")
    views = Path(args.views)
    work = Path(args.work)
    logs = work / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    pairs = [(mode, corner) for mode in modes for corner in CORNERS]
    gate = work / "liberty"
    folders = {"VIEW_DIR": str(views), "VIEW_WORK": str(work), "GATE_LIBERTY": str(gate)}
    openroad = ["openroad", "-no_init", "-no_splash", "-exit"]

    # Hand-off constraints, one session a mode and corner
    def handoff(pair):
        mode, corner = pair
        run(openroad + ["flow/handoff_sdc.tcl"], logs / f"handoff_{mode}_{corner}.log",
            {**folders, "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner})

    def tree_figures():
        run(openroad + ["scripts/tree_figures.tcl"], logs / "tree_figures.log", folders)

    prefix = "readback_other" if args.sdc_dir else "readback"

    # The kit's own Liberty is read back too, for the record only
    def readback(pair, liberty):
        mode, corner = pair
        name = prefix if liberty == "gate" else "readback_kit"
        env = {"READBACK_MODE": mode, "READBACK_CORNER": corner, "READBACK_VIEWS": str(views),
               "READBACK_OUT": str(work / f"{name}_{mode}_{corner}.csv"),
               "GATE_LIBERTY": str(gate) if liberty == "gate" else ""}
        Path(env["READBACK_OUT"]).unlink(missing_ok=True)
        if args.sdc_dir:
            env["READBACK_SDC"] = str(Path(args.sdc_dir) / f"ohp_{mode}_{corner}.sdc")
        run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/readback_sta.tcl"],
            logs / f"{name}_{mode}_{corner}.log", env)

    writing = args.stage in ("write", "all") and not args.sdc_dir
    reading = args.stage != "compare" and (args.stage in ("readback", "all") or bool(args.sdc_dir))
    if writing or reading:
        write_gate_liberty(gate)
    sessions = [(pair, "gate") for pair in pairs]
    if not args.sdc_dir:
        sessions += [(pair, "kit") for pair in pairs]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        if writing:
            list(pool.map(handoff, pairs))
            figures = pool.submit(tree_figures)
        if reading:
            list(pool.map(lambda session: readback(*session), sessions))
        if writing:
            figures.result()
    if args.stage == "write":
        print(f"wrote the constraints of {len(pairs)} sessions and the tree figures")
        return

    # ------------------------------------------------------------------------
    # Comparison
    # ------------------------------------------------------------------------

    signoff, failures = signoff_figures(args.signoff, modes)
    rows = []
    for mode, corner in pairs:
        tag = CORNERS[corner]
        layout = read_slacks(work / f"layout_{mode}_{corner}.csv")
        readback_slacks = read_slacks(work / f"{prefix}_{mode}_{corner}.csv")
        design = readback_slacks[("design", "ohp")]
        kit_path = work / f"readback_kit_{mode}_{corner}.csv"
        kit = read_slacks(kit_path)[("design", "ohp")] if kit_path.is_file() and not args.sdc_dir else None

        if not design.get("unclocked"):
            failures.append(f"{mode} {tag}: the read-back gives no count of unclocked register pins")
        elif design["unclocked"] != "0":
            failures.append(f"{mode} {tag}: {design['unclocked']} register clock pins "
                            "without a rising edge in the read-back")

        # Reference registers as sign-off picked them, from every sink
        with open(work / f"clocks_{mode}_{corner}.csv") as handle:
            clocks = list(csv.DictReader(handle))
        theirs = signoff_references(args.signoff, mode, tag)
        reference = "as sign-off"
        for clock in clocks:
            if clock["unreached"] != "0":
                failures.append(f"{mode} {tag}: {clock['unreached']} {clock['clock']} sinks "
                                "without a rising edge in the layout's session")
                reference = "differs"
            pin = clock["reference_pin"]
            if theirs is None:
                reference = "not in sign-off"
            elif theirs.get(clock["clock"]) != {pin}:
                failures.append(f"{mode} {tag}: {clock['clock']} counts from {pin}, sign-off from "
                                f"{', '.join(sorted(theirs.get(clock['clock'], []))) or 'nothing'}")
                reference = "differs"
        if theirs is None:
            failures.append(f"{mode} {tag}: sign-off run has no constraints of this mode")

        worst_port = 0.0
        worst_name = ""
        for key, row in layout.items():
            if key[0] != "port":
                continue
            setup, hold = row["setup_ps"], row["hold_ps"]
            other = readback_slacks.get(key)
            if other is None and setup == "" and hold == "":
                continue
            if other is None:
                failures.append(f"{mode} {tag}: port {key[1]} missing in the read-back")
                continue
            for side, mine, read in (("setup", setup, other["setup_ps"]), ("hold", hold, other["hold_ps"])):
                if (mine == "") != (read == ""):
                    failures.append(f"{mode} {tag}: {key[1]} {side} timed in one session only")
                elif mine and abs(float(read) - float(mine)) > abs(worst_port):
                    worst_port = float(read) - float(mine)
                    worst_name = f"{key[1]} {side}"
        if abs(worst_port) > PORT_TOLERANCE_PS:
            failures.append(f"{mode} {tag}: port slack off by {worst_port:+.3f} ps at {worst_name}")

        for side in ("setup", "hold"):
            value = float(design[f"{side}_ps"])
            kit_value = kit[f"{side}_ps"] if kit else ""
            kit_unclocked = kit["unclocked"] if kit else ""
            key = f"{side}_slack_{mode}_{tag}_ns"
            figure = signoff.get(key)
            if figure is None:
                failures.append(f"{mode} {tag}: sign-off run has no {key}")
                rows.append([mode, tag, side, f"{value:.3f}", "", "", f"{worst_port:+.3f}", reference,
                             "FAIL", kit_value, kit_unclocked])
                continue
            figure *= 1000.0
            difference = value - figure
            passed = (abs(difference) <= SIGNOFF_TOLERANCE_PS and abs(worst_port) <= PORT_TOLERANCE_PS
                      and reference == "as sign-off" and design.get("unclocked") == "0")
            if abs(difference) > SIGNOFF_TOLERANCE_PS:
                failures.append(f"{mode} {tag} {side}: read-back {value:.3f} ps, "
                                f"sign-off {figure:.3f} ps")
            rows.append([mode, tag, side, f"{value:.3f}", f"{figure:.3f}", f"{difference:+.3f}",
                         f"{worst_port:+.3f}", reference, "PASS" if passed else "FAIL",
                         kit_value, kit_unclocked])

    table = work / "readback_other.csv" if args.sdc_dir else views / "ohp_readback.csv"
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "corner", "check", "readback_ps", "signoff_ps", "difference_ps",
                         "worst_port_difference_ps", "reference", "verdict",
                         "kit_liberty_readback_ps", "kit_liberty_unclocked_pins"])
        writer.writerows(rows)

    if gate.is_dir():
        print(f"clock gates read from {gate}: GCLK arcs of the ICG cells without {GATE_CONDITION}")
    for row in rows:
        print("{:<7} {:<2} {:<5} read-back {:>9} ps  sign-off {:>9} ps  {:>8}  ports {:>7}  "
              "reference {:<15} {:<4}  kit Liberty {:>9} ps, {:>5} unclocked".format(*row))
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS  read-back of {len(pairs)} sessions within {SIGNOFF_TOLERANCE_PS} ps of sign-off "
          f"and {PORT_TOLERANCE_PS} ps port by port, reference registers as sign-off's")


if __name__ == "__main__":
    main()
