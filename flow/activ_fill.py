import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--keepout", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()


def units(value):
    return int(round(value / layout.dbu))


# free ground: 1.15 um from every placed cell, which clears the fillers' widest spacing rule; vias hold no
# device layer
blocked = db.Region()
ring = []
for inst in top.each_inst():
    name = inst.cell.name
    if "sealring" in name.lower():
        ring.append(inst)
    elif not name.startswith("VIA_"):
        blocked.insert(inst.bbox())
blocked.merge()
if not ring:
    raise SystemExit("activ_fill: no seal ring in the layout")


def ring_shapes(*layers):
    region = db.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for inst in ring:
            region.insert(db.Region(inst.cell.begin_shapes_rec(index)).transformed(inst.trans))
    return region


# inside the seal ring, outside the analog keep-out, and clear of the ring's own shapes by each rule:
# AFil.c, AFil.c1 and AFil.d for Activ, GFil.d and GFil.e for GatPoly
activ, poly, cont, psd, nsd_block, salblock = (1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0)
nwell, nburied = (31, 0), (32, 0)
inner = ring_shapes((39, 0)).merged().holes()
inner -= db.Region(db.DBox(*args.keepout).to_itype(layout.dbu))
inner -= blocked.sized(units(1.15))
free_activ = (inner - ring_shapes(cont, poly).sized(units(1.1)) - ring_shapes(activ).sized(units(0.42))
              - ring_shapes(nwell, nburied).sized(units(1.0)))
free_poly = (inner - ring_shapes(activ, poly, cont, psd, nsd_block, salblock).sized(units(1.1))
             - ring_shapes(nwell, nburied).sized(units(1.1)))

# square tiles in a checkerboard of Activ and GatPoly, each square 0.4 um inside its tile, so that neighbours
# stand 0.8 um apart; 5 um tiles first, then 2.5 um tiles in what is left
layers = [layout.layer(1, 22), layout.layer(5, 22)]
box = top.bbox()
counts = [0, 0]
area = 0.0
for pitch in (5.0, 2.5):
    step = units(pitch)
    corners = set()
    for piece in (free_activ + free_poly).each():
        bound = piece.bbox()
        for column in range((bound.left - box.left) // step, (bound.right - box.left) // step + 1):
            for row in range((bound.bottom - box.bottom) // step, (bound.top - box.bottom) // step + 1):
                corners.add((column, row))
    tiles = [db.Region(), db.Region()]
    for kind in (0, 1):
        tiles[kind].merged_semantics = False
    for column, row in corners:
        x, y = box.left + column * step, box.bottom + row * step
        tiles[(column + row) % 2].insert(db.Box(x, y, x + step, y + step))
    tiles = [tiles[0].inside(free_activ), tiles[1].inside(free_poly)]
    for kind in (0, 1):
        for tile in tiles[kind].each():
            left, bottom = tile.bbox().left, tile.bbox().bottom
            square = db.Box(left + units(0.4), bottom + units(0.4), left + units(pitch - 0.4), bottom + units(pitch - 0.4))
            top.shapes(layers[kind]).insert(square)
        counts[kind] += tiles[kind].count()
    area += tiles[0].count() * (pitch - 0.8) ** 2
    used = (tiles[0] + tiles[1]).merged()
    free_activ -= used
    free_poly -= used
die_area = box.width() * box.height() * layout.dbu * layout.dbu
print(f"activ_fill: {counts[0]} Activ and {counts[1]} GatPoly squares, Activ fill {100 * area / die_area:.2f}% of the die")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.target, options)
