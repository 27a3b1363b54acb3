import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Check that a GDS holds the layout of a merged block.")
parser.add_argument("gds")
parser.add_argument("--cell", required=True)
parser.add_argument("--copies", type=int, required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
block = layout.cell(arguments.cell)
if block is None:
    print(f"{arguments.gds}: no cell {arguments.cell}")
    sys.exit(1)

# An abstract leaves the block as a cell that is placed but has no shapes.
shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
copies = sum(parent.child_inst().size() for parent in block.each_parent_inst())
print(f"{arguments.gds}: {arguments.cell} has {shapes} shapes and {block.child_cells()} child cells, placed {copies} times")
if block.is_ghost_cell() or shapes + block.child_cells() == 0:
    print(f"{arguments.gds}: {arguments.cell} is empty, so its layout was not merged")
    sys.exit(1)
if copies != arguments.copies:
    print(f"{arguments.gds}: {arguments.cell} is placed {copies} times, not {arguments.copies}")
    sys.exit(1)
