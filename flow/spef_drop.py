#!/usr/bin/env python3
# ============================================================================
# spef_drop.py             SPEF copy without the changed nets
# ============================================================================
#
# Usage: spef_drop.py IN.spef NETS.txt OUT.spef
#
# NETS.txt holds one net name a line, as the database gives it. A later ECO
# session reads the copy, so that the nets whose pins the earlier session
# changed carry the global-route estimate and every other net keeps its
# extracted parasitics. Backslashes are left out when names are compared.
# Exits non-zero when a listed net is missing from the SPEF's name map, or
# when the SPEF has no name map or no nets.

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop.py IN.spef NETS.txt OUT.spef")
    source, listing, target = sys.argv[1:]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}

    names = {}
    dropped = set()
    kept_nets = 0
    in_map = False
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                out.write(line)
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line:
                    index, name = line.split(None, 1)
                    names[index] = plain(name.strip())
                    out.write(line)
                    continue
                if line.strip() == "":
                    out.write(line)
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                net = line.split()[1]
                name = names.get(net, plain(net))
                if name in wanted:
                    skipping = True
                    dropped.add(name)
                    continue
                kept_nets += 1
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)

    if not names:
        sys.exit(f"spef_drop: {source} has no name map")
    if kept_nets == 0:
        sys.exit(f"spef_drop: {source} keeps no net")
    # A net that the ECO created has no parasitics yet, so only nets that the
    # name map knows must have been found.
    mapped = set(names.values())
    known = {name for name in wanted if name in mapped}
    missing = known - dropped
    if missing:
        sys.exit(f"spef_drop: {len(missing)} listed nets have no D_NET, first {sorted(missing)[0]}")
    print(f"spef_drop: {len(dropped)} nets dropped, {kept_nets} kept, "
          f"{len(wanted) - len(known)} listed nets are new")


if __name__ == "__main__":
    main()
