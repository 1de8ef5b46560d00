import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(
    description="Picture of the gcell edges that global routing left over capacity, over the memories.")
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the block")
parser.add_argument("--lef", required=True, help="LEF of the memories")
parser.add_argument("--report", required=True, help="the global router's congestion report")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
arguments = parser.parse_args()

# die and memories from the DEF
text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not die:
    sys.exit(f"{arguments.def_file}: no die area")
die = [int(value) / units for value in die.groups()]
memories = re.findall(r"- (\S+u_macro) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", text)
if not memories:
    sys.exit(f"{arguments.def_file}: no memories")
lef = open(arguments.lef).read()
size = {}
for master in {memory[1] for memory in memories}:
    found = re.search(r"MACRO " + re.escape(master) + r"\b.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S)
    if not found:
        sys.exit(f"{arguments.lef}: no size of {master}")
    size[master] = (float(found.group(1)), float(found.group(2)))

# overflowing gcell edges
report = open(arguments.report).read()
edges = re.findall(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report, re.S)
if report.count("violation type:") != len(edges):
    sys.exit(f"{arguments.report}: {report.count('violation type:')} entries, {len(edges)} read")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
outline = layout.layer(1, 0)
macro = layout.layer(2, 0)
horizontal = layout.layer(3, 0)
vertical = layout.layer(4, 0)


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


top.shapes(outline).insert(box(*die))
for name, master, x, y, orientation in memories:
    width, height = size[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    top.shapes(macro).insert(box(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
for kind, capacity, usage, overflow, x0, y0, x1, y1 in edges:
    # each edge is drawn a little larger than its gcell, so that it shows at this scale
    grow = 6.0
    shape = box(float(x0) - grow, float(y0) - grow, float(x1) + grow, float(y1) + grow)
    top.shapes(horizontal if kind == "Horizontal" else vertical).insert(shape)

view = lay.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for layer, color, fill in ((outline, 0x000000, False), (macro, 0x8080ff, True),
                           (horizontal, 0xff0000, True), (vertical, 0xff8000, True)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(box(*die).enlarged(20, 20))
height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(arguments.png, arguments.width, height)
print(f"congestion map: {len(edges)} edges over capacity, "
      f"{sum(int(edge[3]) for edge in edges)} tracks, {len(memories)} memories, {arguments.png}")
