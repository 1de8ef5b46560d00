import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy of a GDS with one placed cell moved east.")
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--cell", required=True, help="cell whose southernmost, then westernmost placement moves")
parser.add_argument("--shift", type=float, required=True, help="distance in um")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cells()[0]
cell = layout.cell(arguments.cell)
if cell is None:
    sys.exit(f"{arguments.gds} has no cell {arguments.cell}")
placements = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
if not placements:
    sys.exit(f"{arguments.gds}: {top.name} places no {arguments.cell}")
instance = min(placements, key=lambda placed: (placed.bbox().bottom, placed.bbox().left))
before = instance.bbox()
instance.transform(db.Trans(db.Vector(round(arguments.shift / layout.dbu), 0)))
layout.write(arguments.out)
print(f"spoiled copy: {arguments.cell} at {before.p1} moved {arguments.shift} um east")
