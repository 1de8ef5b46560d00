import argparse
import hashlib
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(
    description="Digest of the layers below Metal1 in a GDS, independent of the order of its cells and shapes.")
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="the kit's layer table (.lyp)")
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--write", help="file for the digest and the digest of each cell")
group.add_argument("--check", help="fingerprint to compare with")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL  base layers: {message}")
    sys.exit(1)


# The kit's table lists the layers in process order, so every layer ahead of
# Metal1 is a base layer, with all of its datatypes.
base_numbers = set()
known_numbers = set()
below = True
for entry in ElementTree.parse(arguments.layers).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if not name or not source or "/" not in source:
        continue
    number = int(source.split("/")[0])
    known_numbers.add(number)
    if name.split(".")[0] == "Metal1":
        below = False
    if below:
        base_numbers.add(number)
if below or not base_numbers:
    fail(f"{arguments.layers} lists no Metal1 after the base layers")

layout = db.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{arguments.gds} has {len(tops)} top cells, not one")
top = tops[0]

base_layers = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in known_numbers:
        fail(f"{arguments.gds} holds layer {info.layer}/{info.datatype}, which the kit's table does not name")
    if info.layer in base_numbers:
        base_layers.append((index, f"{info.layer}/{info.datatype}"))


def shape_text(shape):
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return str(shape.polygon)
    return str(shape)


# Each cell's digest covers its own base shapes and, for every instance of a
# cell with base shapes somewhere below it, that cell's digest and the
# instance's transformation, all sorted. Via and wire cells have none, so
# routing changes no digest.
digests = {}
shapes_counted = 0
for index in layout.each_cell_bottom_up():
    cell = layout.cell(index)
    shapes = []
    for layer, label in base_layers:
        for shape in cell.shapes(layer).each():
            shapes.append(f"{label} {shape_text(shape)}")
    instances = []
    for instance in cell.each_inst():
        child = digests.get(instance.cell_index)
        if child is None:
            continue
        placement = str(instance.cplx_trans)
        if instance.is_regular_array():
            placement += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
        instances.append(f"{child} {placement}")
    if not shapes and not instances:
        digests[index] = None
        continue
    shapes.sort()
    instances.sort()
    shapes_counted += len(shapes)
    text = "\n".join(["shapes"] + shapes + ["instances"] + instances)
    digests[index] = hashlib.sha256(text.encode()).hexdigest()
    if index == top.cell_index():
        top_instances = len(instances)

if digests[top.cell_index()] is None:
    fail(f"{arguments.gds} has no shape below Metal1")
cells = {layout.cell(index).name: digest for index, digest in digests.items()
         if digest is not None and index != top.cell_index()}
numbers = " ".join(str(number) for number in sorted(base_numbers))
summary = (f"{len(cells)} cells, {shapes_counted} shapes and {top_instances} placed cells "
           f"on layers {numbers}")

if arguments.write:
    with open(arguments.write, "w") as out:
        out.write(f"layers_digest {digests[top.cell_index()]}\n")
        out.write(f"layers {numbers}\n")
        for name in sorted(cells):
            out.write(f"cell {name} {cells[name]}\n")
    print(f"base layers: {digests[top.cell_index()]}, {summary}")
    sys.exit(0)

# comparison with a fingerprint: the first cell that differs by name, else
# the places of the cells in the top cell
expected = None
expected_cells = {}
for line in open(arguments.check):
    fields = line.split()
    if len(fields) == 2 and fields[0] == "layers_digest":
        expected = fields[1]
    elif len(fields) == 3 and fields[0] == "cell":
        expected_cells[fields[1]] = fields[2]
if expected is None or not expected_cells:
    fail(f"{arguments.check} holds no layers digest or no cells")
if digests[top.cell_index()] == expected:
    print(f"pass  base layers: {expected} as in {arguments.check}, {summary}")
    sys.exit(0)
for name in sorted(set(cells) | set(expected_cells)):
    if name not in cells:
        fail(f"{arguments.gds} differs from {arguments.check}: cell {name} is missing or has no base shapes")
    if name not in expected_cells:
        fail(f"{arguments.gds} differs from {arguments.check}: cell {name} is new")
    if cells[name] != expected_cells[name]:
        fail(f"{arguments.gds} differs from {arguments.check}: cell {name} has other base shapes or instances")
fail(f"{arguments.gds} differs from {arguments.check}: every cell is as it was, and the top cell {top.name} "
     f"places them elsewhere ({digests[top.cell_index()]}, not {expected})")
