#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py       Floorplan and scan targets of a placed ohp
# ============================================================================

import math
import os
import re
import sys

# OpenROAD's Python holds the database reader; run again inside it
try:
    import odb
except ImportError:
    if os.environ.get("CHECK_FLOORPLAN_INNER"):
        sys.exit("check_floorplan: openroad -python has no odb module")
    os.environ["CHECK_FLOORPLAN_INNER"] = "1"
    arguments = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        os.execvp("openroad", arguments)
    except OSError as error:
        sys.exit(f"check_floorplan: cannot start openroad: {error}")

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION = (0.54, 0.03)
ASPECT = (1.3, 0.1)
ORIENTATIONS = {"R0", "MY"}
TOP_ROUTING_LAYER = "M7"
CHAIN_CLOCKS = {"core_clk": 6, "hclk": 2}
CHAIN_MARGIN = 5  # percent over an even share

# Port name, edge and layer, first match wins
SIDES = [
    (r"rx_", "west", "M4"),
    (r"dec_", "north", "M5"),
    (r"tx_", "east", "M4"),
    (r"", "south", "M5"),
]

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Checks:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failed += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return db.getChip().getBlock()


def flow_setting(path, name):
    try:
        with open(os.path.join(ROOT, path)) as text:
            found = re.search(rf"^set\s+{name}\s+([0-9.]+)", text.read(), re.M)
    except OSError:
        found = None
    if not found:
        sys.exit(f"check_floorplan: cannot read '{name}' in {path}")
    return float(found.group(1))


def cell_area(block):
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif not master.getName().startswith("TAPCELL"):
            cells += area
    return cells, macros


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

def check_outline(checks, block, floorplan):
    target, margin = UTILIZATION
    setting = flow_setting("flow/floorplan.tcl", "utilization")
    checks.item("utilization setting", abs(setting - target) <= 1e-6, f"{setting:.2f}, target {target:.2f}")

    core = floorplan.getCoreArea()
    core_area = microns(floorplan, core.dx()) * microns(floorplan, core.dy())
    cells, macros = cell_area(floorplan)
    utilization = (cells + macros) / core_area
    checks.item("utilization", abs(utilization - target) <= margin,
                f"{100 * utilization:.1f}% of {core_area:.0f} um2 at floorplan, target {100 * target:.0f} +- {100 * margin:.0f}%")

    placed_cells, _ = cell_area(block)
    print(f"      {'':<22} {100 * (placed_cells + macros) / core_area:.1f}% once placed")

    target, margin = ASPECT
    setting = flow_setting("flow/floorplan.tcl", "aspect")
    checks.item("aspect setting", abs(setting - target) <= 1e-6, f"{setting:.2f}, target {target:.2f}")
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    checks.item("aspect", abs(aspect - target) <= margin,
                f"{microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, {aspect:.3f}, target {target} +- {margin}")


# ----------------------------------------------------------------------------
# Macros, halos and channels
# ----------------------------------------------------------------------------

def check_macros(checks, block):
    rows = list(block.getRows())
    if not rows:
        sys.exit("check_floorplan: the design has no rows")
    site = rows[0].getSite()
    core = block.getCoreArea()
    halo = flow_setting("flow/setup.tcl", "macro_halo")
    reach = int(round(halo * block.getDbUnitsPerMicron())) - 1

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    checks.item("macro count", len(macros) == 10, f"{len(macros)} macros, target 10")

    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        orientation = inst.getOrient()
        checks.item("macro orientation", orientation in ORIENTATIONS, f"{name} {orientation}")

        on_grid = (box.xMin() - core.xMin()) % site.getWidth() == 0 and (box.yMin() - core.yMin()) % site.getHeight() == 0
        inside = box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
        checks.item("macro grid", on_grid and inside and inst.isFixed(),
                    f"{name} at ({microns(block, box.xMin()):.3f}, {microns(block, box.yMin()):.3f}) {inst.getPlacementStatus()}")

        # Keep-out: no row within one halo of the macro
        intruders = 0
        for row in rows:
            row_box = row.getBBox()
            if (row_box.xMin() < box.xMax() + reach and row_box.xMax() > box.xMin() - reach
                    and row_box.yMin() < box.yMax() + reach and row_box.yMax() > box.yMin() - reach):
                intruders += 1
        checks.item("macro halo", intruders == 0, f"{name}: {intruders} rows within {halo} um")

    # Pin channels: every mirrored macro faces an upright one across a blocked channel
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for inst in macros:
        if inst.getOrient() != "MY":
            continue
        box = inst.getBBox()
        facing = [other for other in macros if other.getOrient() == "R0"
                  and other.getBBox().yMin() == box.yMin() and other.getBBox().xMin() >= box.xMax()]
        if not facing:
            checks.item("pin channel", False, f"{inst.getName()} faces no upright macro")
            continue
        partner = min(facing, key=lambda other: other.getBBox().xMin())
        left, right = box.xMax(), partner.getBBox().xMin()
        covered = any(area.xMin() <= left and area.xMax() >= right
                      and area.yMin() <= box.yMin() and area.yMax() >= box.yMax() for area in blockages)
        checks.item("pin channel", covered,
                    f"{inst.getName()} to {partner.getName()}: {microns(block, right - left):.2f} um, "
                    f"{'blocked' if covered else 'no blockage'}")


# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

def check_pins(checks, block):
    die = block.getDieArea()
    misplaced = []
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in {"POWER", "GROUND"}:
            continue
        name = bterm.getName()
        edge, layer = next((edge, layer) for pattern, edge, layer in SIDES if name.startswith(pattern))
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        box = boxes[0]
        sides = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                 "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        found = box.getTechLayer().getName()
        if not sides[edge] or found != layer:
            where = [side for side, touches in sides.items() if touches]
            misplaced.append(f"{name} on {'/'.join(where) or 'no edge'} {found}")
        counts[edge] = counts.get(edge, 0) + 1
    summary = ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
    checks.item("pin sides", not misplaced, summary if not misplaced else "; ".join(misplaced[:5]) + f" ({len(misplaced)} in all)")

    tech = block.getDataBase().getTech()
    top = tech.findRoutingLayer(block.getMaxRoutingLayer())
    bottom = tech.findRoutingLayer(block.getMinRoutingLayer())
    top_name = top.getName() if top else "unset"
    bottom_name = bottom.getName() if bottom else "unset"
    checks.item("routing layers", top_name == TOP_ROUTING_LAYER and bottom_name in {"M1", "M2"},
                f"signals on {bottom_name} to {top_name}, target within M1 to {TOP_ROUTING_LAYER}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_ports(net, cache):
    """Clock ports that reach a net, back through gates, buffers and muxes."""
    if net.getName() in cache:
        return cache[net.getName()]
    cache[net.getName()] = set()
    found = {bterm.getName() for bterm in net.getBTerms()}
    driver = driver_of(net)
    if driver is not None:
        if driver.getMaster().getName().startswith("ICG"):
            inputs = [driver.findITerm("CLK")]
        else:
            inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
        for iterm in inputs:
            if iterm is not None and iterm.getNet() is not None:
                found |= clock_ports(iterm.getNet(), cache)
    cache[net.getName()] = found & {"core_clk", "hclk"}
    return cache[net.getName()]


def scan_loads(net, seen):
    """Scan inputs and scan outputs that a net reaches through buffers."""
    flops, ports = [], [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            flops.append(inst)
        elif is_buffer(inst) and inst.getName() not in seen:
            seen.add(inst.getName())
            below = output_net(inst)
            if below is not None:
                more_flops, more_ports = scan_loads(below, seen)
                flops += more_flops
                ports += more_ports
    return flops, ports


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV"))


def first_stage(flop, domains):
    """A flop fed straight by a port or the other clock, feeding one register."""
    net = flop.findITerm("D").getNet()
    driver = driver_of(net) if net else None
    while driver is not None and is_repeater(driver):
        net = driver.findITerm("A").getNet()
        driver = driver_of(net)
    if net is None:
        return False
    from_port = any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms())
    from_other = (driver is not None and driver.getName() in domains
                  and domains[driver.getName()] != domains[flop.getName()])

    # Functional loads of the output, through buffers and inverters
    loads, pending = [], [flop.findITerm("QN").getNet()]
    while pending:
        for iterm in pending.pop().getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or iterm.getMTerm().getName() == "SI":
                continue
            if is_repeater(inst):
                below = output_net(inst)
                if below is not None and not scan_loads(below, set())[1]:
                    pending.append(below)
            else:
                loads.append(iterm)
    one_register = len(loads) == 1 and loads[0].getInst().getName() in domains and loads[0].getMTerm().getName() == "D"
    return (from_port or from_other) and one_register


def check_chains(checks, block):
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    cache = {}
    domains = {}
    for name, inst in scan_flops.items():
        clock_net = inst.findITerm("CLK").getNet()
        ports = clock_ports(clock_net, cache) if clock_net else set()
        domains[name] = next(iter(ports)) if len(ports) == 1 else None
    unclocked = [name for name, domain in domains.items() if domain is None]
    checks.item("scan flop clocks", not unclocked,
                f"{len(scan_flops)} scan flops" + (f"; {len(unclocked)} on no single clock, first {unclocked[0]}" if unclocked else ""))

    chained = set()
    per_clock = {}
    lengths = []
    chain_banks = []
    chain_count = sum(CHAIN_CLOCKS.values())
    for index in range(chain_count):
        start = block.findBTerm(f"scan_in[{index}]")
        end = f"scan_out[{index}]"
        if start is None or start.getNet() is None:
            checks.item("scan chain", False, f"{index}: scan_in[{index}] drives nothing")
            continue
        net, length, clocks, problem, tail = start.getNet(), 0, set(), "", None
        banks = []
        while True:
            flops, ports = scan_loads(net, set())
            if end in ports and not flops:
                break
            if len(flops) != 1 or ports:
                problem = f"branches after {length} flops" if flops or ports else f"stops after {length} flops"
                break
            flop = flops[0]
            if flop.getName() in chained:
                problem = f"meets {flop.getName()} twice"
                break
            chained.add(flop.getName())
            clocks.add(domains.get(flop.getName()))
            clock_net = flop.findITerm("CLK").getNet()
            banks.append(clock_net.getName() if clock_net else None)
            tail = flop
            length += 1
            net = flop.findITerm("QN").getNet()
            if net is None:
                problem = f"{flop.getName()} drives nothing"
                break
        clock = next(iter(clocks)) if len(clocks) == 1 else None
        if not problem and clock is None:
            problem = f"crosses {sorted(str(c) for c in clocks)}"
        if not problem and tail is not None and first_stage(tail, domains):
            problem = f"ends on a synchronizer's first stage, {tail.getName()}"
        if clock:
            per_clock[clock] = per_clock.get(clock, 0) + 1
        lengths.append(length)
        chain_banks.append(banks)
        checks.item("scan chain", not problem, f"{index}: {length} flops on {clock}" + (f", {problem}" if problem else ""))

    checks.item("scan clocks", per_clock == CHAIN_CLOCKS,
                ", ".join(f"{count} on {clock}" for clock, count in sorted(per_clock.items())) + f", target {CHAIN_CLOCKS}")
    loose = len(scan_flops) - len(chained)
    checks.item("full scan", loose == 0, f"{len(chained)} of {len(scan_flops)} scan flops in a chain")

    # Chain balance
    share = math.ceil(len(scan_flops) / chain_count)
    limit = share * (100 + CHAIN_MARGIN) // 100
    longest = max(lengths, default=0)
    checks.item("scan balance", longest <= limit,
                f"longest {longest} flops, limit {limit} ({share} + {CHAIN_MARGIN}%)")

    # Each bank in one run per chain
    crossings = 0
    reentered = []
    for index, banks in enumerate(chain_banks):
        left = set()
        for previous, bank in zip(banks, banks[1:]):
            if bank == previous:
                continue
            crossings += 1
            left.add(previous)
            if bank in left and (index, bank) not in reentered:
                reentered.append((index, bank))
    checks.item("scan banks", not reentered,
                f"{crossings} crossings, {len(reentered)} banks re-entered"
                + (f", first {reentered[0][1]} in chain {reentered[0][0]}" if reentered else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py PLACED.odb")
    placed_path = sys.argv[1]
    block = load(placed_path)
    floorplan = load(os.path.join(os.path.dirname(placed_path), "2_1_floorplan.odb"))

    checks = Checks()
    check_outline(checks, block, floorplan)
    check_macros(checks, block)
    check_pins(checks, block)
    check_chains(checks, block)

    if checks.failed:
        print(f"check_floorplan: {checks.failed} targets missed")
        sys.exit(1)
    print("check_floorplan: every target met")


main()
