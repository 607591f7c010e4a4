import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
scale = int(round(layout.dbu * 1000))
fill_cell = re.compile(r"^((?:Top)?Metal\d)_fill_\d+$")

# every metal fill square of the top cell, arrays expanded, in nm
counts = {}
with open(args.out, "w") as out:
    for inst in layout.top_cell().each_inst():
        match = fill_cell.match(inst.cell.name)
        if not match:
            continue
        layer = match.group(1)
        array = inst.cell_inst
        box = inst.cell.bbox()
        for column in range(max(array.na, 1)):
            for row in range(max(array.nb, 1)):
                shift = array.trans.disp + array.a * column + array.b * row
                placed = box.moved(shift)
                out.write(f"{layer} {placed.left * scale} {placed.bottom * scale} {placed.right * scale} {placed.top * scale}\n")
                counts[layer] = counts.get(layer, 0) + 1

if not counts:
    raise SystemExit("fill_shapes: no metal fill in the top cell")
for layer in sorted(counts):
    print(f"fill_shapes: {layer} {counts[layer]} squares")
