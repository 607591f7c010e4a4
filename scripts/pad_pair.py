import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--pad", required=True)
args = parser.parse_args()

chip = db.Layout()
chip.read(args.gds)
top = chip.top_cell()

# the first pad of the kind and the bond pad that abuts it, placed as in the chip
pad = next(inst for inst in top.each_inst() if inst.cell.name == args.pad)
bond = next(inst for inst in top.each_inst() if inst.cell.name.startswith("bondpad") and inst.bbox().touches(pad.bbox()))

pair = db.Layout()
pair.dbu = chip.dbu
pair_top = pair.create_cell("pad_pair")
for inst in (pad, bond):
    cell = pair.create_cell(inst.cell.name)
    cell.copy_tree(inst.cell)
    pair_top.insert(db.CellInstArray(cell.cell_index(), inst.cell_inst.trans))
pair.write(args.out)
print(f"pad_pair: {args.pad} at {pad.bbox()} with {bond.cell.name} at {bond.bbox()}")
