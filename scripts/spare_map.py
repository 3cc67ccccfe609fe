#!/usr/bin/env python3
# Map of the spare cell groups

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

text = open(args.def_file).read()
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
place = re.compile(r"\n\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")

# Collect the macros and the spare cells by group
macro_size = (683100, 416540)
macros = []
groups = {}
for entry in place.finditer(components):
    name, master, x, y = entry.group(1), entry.group(2), int(entry.group(3)), int(entry.group(4))
    if master.startswith("sky130_sram_"):
        macros.append((x, y))
    found = re.match(r"(spare_g\d+)_", name)
    if found:
        groups.setdefault(found.group(1), []).append((x, y))
if not groups:
    sys.exit(f"spare_map: FAIL: no spare cells in {args.def_file}")
print(f"spare_map: {len(macros)} macros and {len(groups)} spare groups read from {args.def_file}")

# Draw the die, the macros and a square at each group's centre
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spare_map")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
group_layer = layout.layer(3, 0)
top.shapes(die_layer).insert(db.Box(*die))
for x, y in macros:
    top.shapes(macro_layer).insert(db.Box(x, y, x + macro_size[0], y + macro_size[1]))
half = 12000
for cells in groups.values():
    x = sum(point[0] for point in cells) // len(cells)
    y = sum(point[1] for point in cells) // len(cells)
    top.shapes(group_layer).insert(db.Box(x - half, y - half, x + half, y + half))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
if index is None:
    view.show_layout(layout, False)
for layer, fill, frame in ((die_layer, "#ffffff", "#000000"), (macro_layer, "#f0a0a0", "#a04040"), (group_layer, "#2040c0", "#2040c0")):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(args.output, args.width, height)
print(f"spare_map: wrote {args.output}")
