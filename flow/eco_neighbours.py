# ============================================================================
# eco_neighbours.py        Nets on the cells of the changed nets
# ============================================================================
#
# Usage: openroad -python -no_init flow/eco_neighbours.py IN.odb CHANGED.txt OUT.txt
#
# Writes every signal net with a pin on a cell that a changed net reaches.
# An ECO route can meet only these nets' wiring in its windows.

import sys

import odb


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_neighbours.py IN.odb CHANGED.txt OUT.txt")
    source, listing, target = sys.argv[1:]
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    with open(listing) as handle:
        changed = [line.strip() for line in handle if line.strip()]

    neighbours = set()
    for name in changed:
        net = block.findNet(name)
        if net is None:
            continue
        for iterm in net.getITerms():
            for other in iterm.getInst().getITerms():
                other_net = other.getNet()
                if other_net is not None and not other_net.isSpecial():
                    neighbours.add(other_net.getName())
    if not neighbours:
        sys.exit(f"eco_neighbours: no net of {listing} is in {source}")
    with open(target, "w") as handle:
        handle.write("\n".join(sorted(neighbours)) + "\n")
    print(f"eco_neighbours: {len(neighbours)} nets on the cells of {len(changed)} changed nets")


main()
