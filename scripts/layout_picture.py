#!/usr/bin/env python3
# ============================================================================
# layout_picture.py        Placed layout picture coloured by unit
# ============================================================================
import collections
import csv
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

source, picture = sys.argv[1], sys.argv[2]

# With a third argument, the instance table of a start database: cells that
# it lacks are marked, each as a ring large enough to show at this scale
marked_from = sys.argv[3] if len(sys.argv) > 3 else None
eco_colour = "#000000"
rtl = pathlib.Path(__file__).resolve().parent.parent / "rtl"

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

colours = {
    "u_frame_align":     ("aligner",           "#1f77b4"),
    "u_row_buffer":      ("row buffer",        "#ff7f0e"),
    "u_corr_queue":      ("correction queue",  "#8c564b"),
    "u_corr_engine":     ("correction lanes",  "#d62728"),
    "u_section_monitor": ("section monitor",   "#2ca02c"),
    "u_regenerator":     ("regenerator",       "#9467bd"),
    "u_core_regs":       ("core registers",    "#17becf"),
    "u_ahb_regs":        ("AHB register file", "#e377c2"),
    "u_core_reset_sync": ("reset synchronizer", "#bcbd22"),
}
clock_units = {"u_core_clock_mux", "u_bus_clock_mux"}
clock_colour = "#606060"
other_colour = "#c8c8c8"

# Instances of the top level and the nets that their outputs drive there.
# Synthesis names a register at a unit's output port after the top-level net.
top = (rtl / "ohp.sv").read_text()
instances = re.findall(r"^\s*(ohp_\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\((.*?)\);", top, re.M | re.S)
if not instances:
    sys.exit("layout_picture: no unit instances found in rtl/ohp.sv")

net_driver = {}
for module, unit, connections in instances:
    if unit not in colours and unit not in clock_units:
        sys.exit(f"layout_picture: unit {unit} of rtl/ohp.sv has no colour")
    body = (rtl / f"{module}.sv").read_text()
    outputs = set(re.findall(r"^\s*output\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)*(\w+)", body, re.M))
    for port, net in re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", connections):
        if port in outputs:
            net_driver[net] = unit

# ----------------------------------------------------------------------------
# Instances and their data fanout
# ----------------------------------------------------------------------------

with open(source) as handle:
    rows = list(csv.DictReader(handle))
die = next((row for row in rows if row["kind"] == "die"), None)
cells = [row for row in rows if row["kind"] != "die"]
if die is None or not cells:
    sys.exit(f"layout_picture: {source} has no die or no instances")
if any(int(row["row"]) != index for index, row in enumerate(cells)):
    sys.exit(f"layout_picture: rows of {source} are out of order")

sequential = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
fanout = [[int(sink) for sink in row["fanout"].split()] for row in cells]
fanin = [[] for _ in cells]
for driver, sinks in enumerate(fanout):
    for sink in sinks:
        fanin[sink].append(driver)


def named_unit(name):
    name = name.lstrip("\\")
    if "." in name:
        return name.split(".", 1)[0]
    return net_driver.get(re.match(r"\w*", name).group(0))


stop = [row["kind"] == "BLOCK" or bool(sequential.match(row["master"])) for row in cells]
unit = [named_unit(row["name"]) if stop[index] else None for index, row in enumerate(cells)]

# ----------------------------------------------------------------------------
# Logic cells take the unit of the registers they reach
# ----------------------------------------------------------------------------


def first_registers(edges):
    reach = [None] * len(cells)
    for start in range(len(cells)):
        if stop[start] or reach[start] is not None:
            continue
        stack = [start]
        while stack:
            index = stack[-1]
            pending = [next_index for next_index in edges[index]
                       if not stop[next_index] and reach[next_index] is None and next_index not in stack]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if reach[index] is not None:
                continue
            found = set()
            for next_index in edges[index]:
                if stop[next_index]:
                    found.add(next_index)
                elif reach[next_index] is not None:
                    found |= reach[next_index]
            reach[index] = frozenset(found)
    return reach


def vote(registers):
    count = collections.Counter(unit[index] for index in registers if unit[index])
    return count.most_common(1)[0][0] if count else None


forward = first_registers(fanout)
backward = first_registers(fanin)
for index in range(len(cells)):
    if not stop[index]:
        unit[index] = vote(forward[index]) or vote(backward[index])

# ----------------------------------------------------------------------------
# Clock cells, and the select logic that feeds only them
# ----------------------------------------------------------------------------

clock = {index for index, row in enumerate(cells)
         if row["clock"] == "1" or named_unit(row["name"]) in clock_units}
changed = True
while changed:
    changed = False
    for index in range(len(cells)):
        if index not in clock and unit[index] is None and fanout[index] and set(fanout[index]) <= clock:
            clock.add(index)
            changed = True

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("ohp")
names = list(colours) + ["clock", "other"]
filled = {name: layout.layer(number + 1, 0) for number, name in enumerate(names)}
framed = {name: layout.layer(number + 1, 1) for number, name in enumerate(colours)}
die_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
eco_layer = layout.layer(102, 0)

start_names = None
if marked_from:
    with open(marked_from) as handle:
        start_names = {row["name"] for row in csv.DictReader(handle)}

tally = collections.Counter()
for index, row in enumerate(cells):
    if row["kind"].startswith("CORE_WELLTAP") or row["kind"].startswith("CORE_SPACER"):
        continue
    box = db.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
    if index in clock:
        group = "clock"
    elif unit[index] in colours:
        group = unit[index]
    else:
        group = "other"
    tally[group] += 1
    if row["kind"] == "BLOCK":
        if group not in framed:
            sys.exit(f"layout_picture: macro {row['name']} belongs to no unit")
        cell.shapes(framed[group]).insert(box)
    else:
        cell.shapes(filled[group]).insert(box)
    if start_names is not None and row["name"] not in start_names:
        tally["eco"] += 1
        centre = box.center()
        cell.shapes(eco_layer).insert(db.DBox(centre.x - 1.2, centre.y - 1.2, centre.x + 1.2, centre.y + 1.2))

x0, y0, x1, y1 = (float(die[key]) for key in ("x0", "y0", "x1", "y1"))
cell.shapes(die_layer).insert(db.DBox(x0, y0, x1, y1))

# Legend to the east of the die
labels = [(name, *colours[name]) for name in colours]
labels.append(("clock", "clock cells", clock_colour))
if tally["other"]:
    labels.append(("other", "no unit found", other_colour))
if start_names is not None:
    labels.append(("eco", "new in the ECO", eco_colour))
step = (y1 - y0) / 14
left = x1 + 6
for position, (name, label, _) in enumerate(labels):
    top_edge = y1 - position * step
    legend_layer = eco_layer if name == "eco" else filled[name]
    cell.shapes(legend_layer).insert(db.DBox(left, top_edge - 0.6 * step, left + 0.6 * step, top_edge))
    cell.shapes(text_layer).insert(db.DText(f"{label} ({tally[name]})", db.DTrans(left + step, top_edge - 0.6 * step)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "ohp"


def show(source_spec, colour, fill=True, width=0):
    node = lay.LayerPropertiesNode()
    node.source = source_spec
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


view.clear_layers()
for number, name in enumerate(names):
    colour = colours[name][1] if name in colours else clock_colour if name == "clock" else other_colour
    show(f"{number + 1}/0@1", colour)
for number, name in enumerate(colours):
    show(f"{number + 1}/1@1", colours[name][1], fill=False, width=3)
show("100/0@1", "#000000", fill=False, width=1)
show("101/0@1", "#000000")
show("102/0@1", eco_colour, fill=False, width=2)
view.max_hier()

# Text has no extent in the database, so the box leaves room for the labels
extent = db.DBox(x0 - 2, y0 - 2, left + step + 62, y1 + 2)
width = 800
height = round(width * extent.height() / extent.width())
view.zoom_box(extent)
view.save_image(picture, width, height)
print(f"layout_picture: {len(cells)} instances, {sum(tally.values())} drawn into {picture} ({width} x {height})")
for name, label, _ in labels:
    print(f"  {label:<22} {tally[name]:>6}")
