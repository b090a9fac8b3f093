#!/usr/bin/env python3
# ============================================================================
# views_handoff.py         Hand-off SDC, read-back and tree figures
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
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
            slacks[(row["kind"], row["name"])] = (row["setup_ps"], row["hold_ps"])
    if ("design", "ohp") not in slacks:
        raise RuntimeError(f"{path}: no design row")
    return slacks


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modes", default="", help="modes, default: every constraints/ohp_MODE.sdc")
    parser.add_argument("--views", default="build/ohp/views")
    parser.add_argument("--work", default="build/ohp/views_work")
    parser.add_argument("--signoff", default="build/signoff/ohp/report.json")
    parser.add_argument("--stage", choices=["write", "readback", "all"], default="all")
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
    folders = {"VIEW_DIR": str(views), "VIEW_WORK": str(work)}
    openroad = ["openroad", "-no_init", "-no_splash", "-exit"]

    # Hand-off constraints, one session a mode and corner
    def handoff(pair):
        mode, corner = pair
        run(openroad + ["flow/handoff_sdc.tcl"], logs / f"handoff_{mode}_{corner}.log",
            {**folders, "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner})

    def tree_figures():
        run(openroad + ["scripts/tree_figures.tcl"], logs / "tree_figures.log", folders)

    prefix = "readback_other" if args.sdc_dir else "readback"

    def readback(pair):
        mode, corner = pair
        env = {"READBACK_MODE": mode, "READBACK_CORNER": corner, "READBACK_VIEWS": str(views),
               "READBACK_OUT": str(work / f"{prefix}_{mode}_{corner}.csv")}
        Path(env["READBACK_OUT"]).unlink(missing_ok=True)
        if args.sdc_dir:
            env["READBACK_SDC"] = str(Path(args.sdc_dir) / f"ohp_{mode}_{corner}.sdc")
        run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/readback_sta.tcl"],
            logs / f"{prefix}_{mode}_{corner}.log", env)

    writing = args.stage in ("write", "all") and not args.sdc_dir
    reading = args.stage in ("readback", "all") or args.sdc_dir
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        if writing:
            list(pool.map(handoff, pairs))
            figures = pool.submit(tree_figures)
        if reading:
            list(pool.map(readback, pairs))
        if writing:
            figures.result()
    if not reading:
        print(f"wrote the constraints of {len(pairs)} sessions and the tree figures")
        return

    # Comparison
    signoff, failures = signoff_figures(args.signoff, modes)
    rows = []
    for mode, corner in pairs:
        tag = CORNERS[corner]
        layout = read_slacks(work / f"layout_{mode}_{corner}.csv")
        readback_slacks = read_slacks(work / f"{prefix}_{mode}_{corner}.csv")
        worst_port = 0.0
        worst_name = ""
        for key, (setup, hold) in layout.items():
            if key[0] != "port":
                continue
            other = readback_slacks.get(key)
            if other is None and setup == "" and hold == "":
                continue
            if other is None:
                failures.append(f"{mode} {tag}: port {key[1]} missing in the read-back")
                continue
            for side, mine, theirs in (("setup", setup, other[0]), ("hold", hold, other[1])):
                if (mine == "") != (theirs == ""):
                    failures.append(f"{mode} {tag}: {key[1]} {side} timed in one session only")
                elif mine and abs(float(theirs) - float(mine)) > abs(worst_port):
                    worst_port = float(theirs) - float(mine)
                    worst_name = f"{key[1]} {side}"
        if abs(worst_port) > PORT_TOLERANCE_PS:
            failures.append(f"{mode} {tag}: port slack off by {worst_port:+.3f} ps at {worst_name}")

        for side in ("setup", "hold"):
            index = 0 if side == "setup" else 1
            value = float(readback_slacks[("design", "ohp")][index])
            key = f"{side}_slack_{mode}_{tag}_ns"
            reference = signoff.get(key)
            if reference is None:
                failures.append(f"{mode} {tag}: sign-off run has no {key}")
                rows.append([mode, tag, side, f"{value:.3f}", "", "", f"{worst_port:+.3f}", "FAIL"])
                continue
            reference *= 1000.0
            difference = value - reference
            passed = abs(difference) <= SIGNOFF_TOLERANCE_PS and abs(worst_port) <= PORT_TOLERANCE_PS
            if abs(difference) > SIGNOFF_TOLERANCE_PS:
                failures.append(f"{mode} {tag} {side}: read-back {value:.3f} ps, "
                                f"sign-off {reference:.3f} ps")
            rows.append([mode, tag, side, f"{value:.3f}", f"{reference:.3f}", f"{difference:+.3f}",
                         f"{worst_port:+.3f}", "PASS" if passed else "FAIL"])

    table = work / "readback_other.csv" if args.sdc_dir else views / "ohp_readback.csv"
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "corner", "check", "readback_ps", "signoff_ps", "difference_ps",
                         "worst_port_difference_ps", "verdict"])
        writer.writerows(rows)

    for row in rows:
        print("{:<6} {:<2} {:<5} read-back {:>9} ps  sign-off {:>9} ps  {:>8}  ports {:>7}  {}".format(*row))
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS  read-back of {len(pairs)} sessions within {SIGNOFF_TOLERANCE_PS} ps of sign-off "
          f"and {PORT_TOLERANCE_PS} ps port by port")


if __name__ == "__main__":
    main()
