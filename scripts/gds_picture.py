#!/usr/bin/env python3
# ============================================================================
# gds_picture.py           Routed layout picture from the GDS
# ============================================================================
import sys

import klayout.db as db
import klayout.lay as lay

source, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# ASAP7 GDS layers: metal and via numbers, drawn colour
# Upper metals only: below M4 the routes are too dense to tell apart
layers = [
    (40, "M4", "#f0b000"),
    (50, "M5", "#e04040"),
    (60, "M6", "#4070ff"),
    (70, "M7", "#20a020"),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(source, True)
layout = view.cellview(index).layout()
if layout.top_cell() is None:
    sys.exit(f"gds_picture: {source} has no top cell")

view.clear_layers()
found = 0
for number, name, colour in layers:
    layer = layout.find_layer(number, 0)
    if layer is None:
        continue
    found += 1
    node = lay.LayerProperties()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    node.width = 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)
if found == 0:
    sys.exit(f"gds_picture: {source} has none of the metal layers")

view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"gds_picture: {found} layers of {layout.top_cell().name} in {picture}, {width} x {height}")
