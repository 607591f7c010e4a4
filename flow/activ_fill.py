import sys

import klayout.db as db

source, target, margin = sys.argv[1], sys.argv[2], float(sys.argv[3])

layout = db.Layout()
layout.read(source)
top = layout.top_cell()


def units(value):
    return int(round(value / layout.dbu))


# free ground: inside the seal ring, 1.15 um from every placed cell, which clears the fillers' widest spacing
# rule; vias and metal fill hold no device layer
blocked = db.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if "sealring" in name.lower() or name.startswith("VIA_") or "FILL_CELL" in name:
        continue
    blocked.insert(inst.bbox())
blocked.merge()
free = db.Region(top.bbox().enlarged(-units(margin), -units(margin))) - blocked.sized(units(1.15))

# square tiles in a checkerboard of Activ and GatPoly, each square 0.4 um inside its tile, so that neighbours
# stand 0.8 um apart; 5 um tiles first, then 2.5 um tiles in what is left
activ = layout.layer(1, 22)
poly = layout.layer(5, 22)
box = top.bbox()
counts = [0, 0]
area = 0.0
for pitch in (5.0, 2.5):
    step = units(pitch)
    corners = set()
    for piece in free.each():
        bound = piece.bbox()
        for column in range((bound.left - box.left) // step, (bound.right - box.left) // step + 1):
            for row in range((bound.bottom - box.bottom) // step, (bound.top - box.bottom) // step + 1):
                corners.add((column, row))
    tiles = db.Region()
    tiles.merged_semantics = False
    for column, row in corners:
        x, y = box.left + column * step, box.bottom + row * step
        tiles.insert(db.Box(x, y, x + step, y + step))
    tiles = tiles.inside(free)
    for tile in tiles.each():
        left, bottom = tile.bbox().left, tile.bbox().bottom
        kind = ((left - box.left) // step + (bottom - box.bottom) // step) % 2
        square = db.Box(left + units(0.4), bottom + units(0.4), left + units(pitch - 0.4), bottom + units(pitch - 0.4))
        top.shapes(poly if kind else activ).insert(square)
        counts[kind] += 1
        area += (pitch - 0.8) ** 2 * (1 if kind == 0 else 0)
    tiles.merged_semantics = True
    free = free - tiles
die_area = box.width() * box.height() * layout.dbu * layout.dbu
print(f"activ_fill: {counts[0]} Activ and {counts[1]} GatPoly squares, Activ fill {100 * area / die_area:.2f}% of the die")

layout.write(target)
