# ============================================================================
# eco_access.py            Routed nets that the ECO route must take up
# ============================================================================
#
# Usage: openroad -python -no_init flow/eco_access.py IN.odb CHANGED.txt OUT.txt
#
# The detailed router loads a routed net's pins from the points where its
# wires meet them inside the router's window, and then keeps only the pin's
# access points inside that window; with none left it stops with DRT-1231.
# A wire that meets a pin away from the access points (on the M2 part of
# SDFHx1's SI and D pins, for example) can therefore stop the route whenever
# a window edge, which always lies on a gcell line, falls between the two.
# Every routed net with such a meeting point is written to OUT.txt, so that
# the route takes up its wires and routes it from the access points. Nets
# already listed in CHANGED.txt are left out.

import bisect
import sys

import odb


def wire_points(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = []
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return points
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            points.append((layer, x, y))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            if points:
                points.append((via.getBottomLayer().getName(),) + points[-1][1:])
            layer = via.getTopLayer().getName()


def line_between(lines, low, high):
    """A gcell line g with low <= g <= high."""
    index = bisect.bisect_left(lines, low)
    return index < len(lines) and lines[index] <= high


def cut_off(lines, value, aps):
    """Some gcell line leaves the point on one side and every access point on the other."""
    if value > max(aps):
        return line_between(lines, max(aps) + 1, value)
    if value < min(aps):
        return line_between(lines, value, min(aps) - 1)
    return False


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_access.py IN.odb CHANGED.txt OUT.txt")
    source, listing, target = sys.argv[1:]
    with open(listing) as handle:
        changed = {line.strip() for line in handle if line.strip()}

    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit(f"eco_access: {source} has no gcell grid")
    columns = sorted(grid.getGridX())
    rows = sorted(grid.getGridY())

    taken = {}
    pins = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in changed or net.getWire() is None:
            continue
        points = wire_points(net.getWire())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            transform = inst.getTransform()
            access = []
            shapes = []
            # The preferred access point is one of the pin's: a window that
            # holds it cannot stop on the pin, so this errs on the safe side
            for point in iterm.getPrefAccessPoints():
                location = odb.Point(*point.getPoint()[:2])
                transform.apply(location)
                access.append((location.x(), location.y()))
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is None:
                        continue
                    corner_low = odb.Point(box.xMin(), box.yMin())
                    corner_high = odb.Point(box.xMax(), box.yMax())
                    transform.apply(corner_low)
                    transform.apply(corner_high)
                    shapes.append((layer.getName(),
                                   min(corner_low.x(), corner_high.x()), min(corner_low.y(), corner_high.y()),
                                   max(corner_low.x(), corner_high.x()), max(corner_low.y(), corner_high.y())))
            if not access:
                continue
            pins += 1
            xs = [x for x, _ in access]
            ys = [y for _, y in access]
            for layer, x, y in points:
                if layer == "M1":
                    continue
                if not any(name == layer and x0 <= x <= x1 and y0 <= y <= y1
                           for name, x0, y0, x1, y1 in shapes):
                    continue
                if cut_off(columns, x, xs) or cut_off(rows, y, ys):
                    taken[net.getName()] = f"{inst.getName()}/{iterm.getMTerm().getName()} {layer} ({x} {y})"
                    break

    with open(target, "w") as out:
        for name in sorted(taken):
            out.write(name + "\n")
    print(f"eco_access: {pins} pins of routed nets checked, {len(taken)} nets meet a pin across a gcell line"
          f" from its access points")
    for name in sorted(taken)[:5]:
        print(f"eco_access:   {name} at {taken[name]}")


if __name__ == "__main__":
    main()
