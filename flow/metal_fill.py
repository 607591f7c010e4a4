import argparse
import multiprocessing
import re

import klayout.db as db

# name, GDS layer, clearance to the layer's own shapes and to TRANS, squares as (side, pitch) in um, largest
# first; each square sits centred in its pitch, so squares of a layer stand at least 0.6 um apart (3 um on
# TopMetal)
METAL = [(4.0, 5.6), (2.4, 3.0), (1.2, 1.8)]
TOP_METAL = [(8.0, 11.0), (5.0, 8.0)]
LAYERS = [
    ("Metal1", 8, 0.43, 1.0, METAL),
    ("Metal2", 10, 0.43, 1.0, METAL),
    ("Metal3", 30, 0.43, 1.0, METAL),
    ("Metal4", 50, 0.43, 1.0, METAL),
    ("Metal5", 67, 0.43, 1.0, METAL),
    ("TopMetal1", 126, 3.0, 4.9, TOP_METAL),
    ("TopMetal2", 134, 3.0, 4.9, TOP_METAL),
]
FILLER, SLIT = 22, 24
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_FILL = (160, 0)
MACROS = "RM_IHPSG13_*"
TILE = 100.0
GRID = 0.005
WINDOW, WINDOW_STEP = 800.0, 400.0

# fill is kept further from clock wires on their own layer and out from under and over them on the layers next
# to them, since a floating square beside a clock wire adds to the insertion delay of one branch and not of
# the others, which costs hold margin
CLOCK_SPACE = 1.2
CLOCK_SHADOW = 0.6
WIRE_WIDTH = {"Metal1": 0.16, "Metal2": 0.2, "Metal3": 0.2, "Metal4": 0.2, "Metal5": 0.2, "TopMetal1": 1.64,
              "TopMetal2": 2.0}

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--keepout", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

layout = None


def units(value):
    return int(round(value / layout.dbu))


def fill_cell_name(name, side):
    return f"{name}_fill_{units(side)}"


# wires and via pads of the nets marked USE CLOCK, as boxes in DEF units by layer
def clock_wires(path):
    text = open(path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    nets = text[start:text.index("\nEND NETS", start)].split(";\n")
    point = r"\( (\d+|\*) (\d+|\*)(?: \d+)? \)"
    wires = {}
    for net in nets:
        if "+ USE CLOCK" not in net:
            continue
        for line in re.split(r"\+ ROUTED|\bNEW\b", net)[1:]:
            words = line.split()
            name = words[0]
            if name not in WIRE_WIDTH:
                raise SystemExit(f"metal_fill: clock wire on unknown layer {name}")
            half = int(round(WIRE_WIDTH[name] * unit / 2))
            points = []
            for x, y in re.findall(point, line):
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
            boxes = wires.setdefault(name, [])
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                boxes.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
            patch = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line)
            if patch and points:
                x, y = points[-1]
                left, bottom, right, top_edge = (int(value) for value in patch.groups())
                boxes.append((x + left, y + bottom, x + right, y + top_edge))
            elif len(points) == 1 and len(words) > 4 and re.match(r"\w+$", words[-1]):
                # a via: its pads on this layer and the next
                x, y = points[0]
                above = [layer[0] for layer in LAYERS][[layer[0] for layer in LAYERS].index(name) + 1:][:1]
                for layer_name in [name] + above:
                    pad = int(round(WIRE_WIDTH[layer_name] * unit / 2)) + half
                    wires.setdefault(layer_name, []).append((x - pad, y - pad, x + pad, y + pad))
    return unit, wires


def load(path, clock_unit=None, clocks_by_layer=None):
    global layout, top, scratch, allowed, footprints, clocks
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    scratch = layout.create_cell("fill_scratch")

    # fill goes inside the seal ring and never into the analog keep-out
    seal = layout.find_layer(*EDGE_SEAL)
    if seal is None:
        raise SystemExit("metal_fill: no EdgeSeal shapes, so the seal ring is missing")
    keepout = db.DBox(*args.keepout).to_itype(layout.dbu)
    allowed = db.Region(top.begin_shapes_rec(seal)).merged().holes() - db.Region(keepout)

    # the SRAMs are dense on the layers they draw and their bit lines must see no floating metal,
    # so their outline is kept free on those layers and filled over on the others
    footprints = {}
    for inst in top.each_inst():
        if not inst.cell.name.startswith(MACROS.rstrip("*")):
            continue
        for index in layout.layer_indexes():
            if not inst.cell.bbox_per_layer(index).empty():
                footprints.setdefault(layout.get_info(index).layer, db.Region()).insert(inst.bbox())

    # clock wires by layer, in layout units
    clocks = {}
    scale = 1.0 / (clock_unit * layout.dbu) if clock_unit else 1.0
    for name, boxes in (clocks_by_layer or {}).items():
        region = db.Region()
        for box in boxes:
            region.insert(db.Box(*(int(round(value * scale)) for value in box)))
        clocks[name] = region.merged()

    for name, number, clearance, trans_clearance, squares in LAYERS:
        for side, pitch in squares:
            if layout.cell(fill_cell_name(name, side)) is None:
                cell = layout.create_cell(fill_cell_name(name, side))
                cell.shapes(layout.layer(number, FILLER)).insert(db.Box(0, 0, units(side), units(side)))


def shapes(number, box, datatypes=None, macros=True):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and (datatypes is None or info.datatype in datatypes):
            found = top.begin_shapes_rec_touching(index, box)
            if not macros:
                found.unselect_cells(MACROS)
            region.insert(found)
    return region


def fill_tile(task):
    layer, box = task
    name, number, clearance, trans_clearance, squares = LAYERS[layer]
    tile = db.Box(*box)
    reach = tile.enlarged(units(clearance + 5.0), units(clearance + 5.0))

    # what the layer holds already, as the kit's density deck counts it
    material = shapes(number, tile, (0, FILLER)) - shapes(number, tile, (SLIT,))
    before = (material & db.Region(tile)).area()

    # every shape of the layer, filler and slits included, and the outline of a macro that draws it
    blocked = shapes(number, reach, macros=False)
    if number in footprints:
        blocked += footprints[number] & db.Region(reach)
    inset = min(pitch - side for side, pitch in squares) / 2
    free = (allowed & db.Region(tile)) - blocked.sized(units(clearance - inset))
    free -= shapes(TRANS[0], reach, (TRANS[1],)).sized(units(trans_clearance - inset))
    free -= shapes(NO_FILL[0], reach, (NO_FILL[1],))
    reach_region = db.Region(reach)
    if name in clocks:
        free -= (clocks[name] & reach_region).sized(units(CLOCK_SPACE - inset))
    for neighbour in LAYERS[max(layer - 1, 0):layer + 2]:
        if neighbour[0] != name and neighbour[0] in clocks:
            free -= (clocks[neighbour[0]] & reach_region).sized(units(CLOCK_SHADOW - inset))

    # beside a slanted edge a square can land off the 5 nm grid, so squares go one grid step inside the free
    # ground and are rounded onto the grid afterwards
    free = free.sized(-units(GRID))

    # largest squares first, smaller ones in what is left
    for side, pitch in squares:
        if free.is_empty():
            break
        cell = layout.cell(fill_cell_name(name, side))
        margin = units((pitch - side) / 2)
        frame = db.Box(-margin, -margin, units(side) + margin, units(side) + margin)
        remaining_parts, untouched = db.Region(), db.Region()
        scratch.fill_region(free, cell.cell_index(), frame, db.Vector(units(pitch), 0), db.Vector(0, units(pitch)),
                            None, remaining_parts, db.Vector(0, 0), untouched)
        free = remaining_parts + untouched

    placed = []
    added = 0
    grid = units(GRID)
    for inst in scratch.each_inst():
        array = inst.cell_inst
        side = inst.cell.bbox().width()
        x, y = (grid * round(value / grid) for value in (array.trans.disp.x, array.trans.disp.y))
        placed.append((inst.cell.name, x, y, array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb))
        added += side * side * max(array.na, 1) * max(array.nb, 1)
    scratch.clear_insts()
    return layer, box, before, added, placed


def window_starts(low, high):
    starts = []
    position = low
    while position + units(WINDOW) <= high:
        starts.append(position)
        position += units(WINDOW_STEP)
    if not starts or starts[-1] + units(WINDOW) < high:
        starts.append(max(low, high - units(WINDOW)))
    return starts


def cuts(low, high, starts):
    edges = set(range(low, high, units(TILE))) | {high}
    for start in starts:
        edges |= {start, min(start + units(WINDOW), high)}
    return sorted(edges)


clock_unit, clocks_by_layer = clock_wires(args.def_file)
if not clocks_by_layer:
    raise SystemExit("metal_fill: the DEF has no clock wires")
print("metal_fill: clock wires " + ", ".join(f"{name} {len(boxes)}" for name, boxes in sorted(clocks_by_layer.items())))
load(args.source, clock_unit, clocks_by_layer)
chip = top.bbox()

# tiles that no 800 um window edge crosses, so that each window is a sum of whole tiles
columns = window_starts(chip.left, chip.right)
rows = window_starts(chip.bottom, chip.top)
xs = cuts(chip.left, chip.right, columns)
ys = cuts(chip.bottom, chip.top, rows)
boxes = [(left, bottom, right, top_edge) for left, right in zip(xs, xs[1:]) for bottom, top_edge in zip(ys, ys[1:])]
tasks = [(layer, box) for layer in range(len(LAYERS)) for box in boxes]

before = {}
after = {}
counts = [0] * len(LAYERS)
with multiprocessing.Pool(args.threads, initializer=load, initargs=(args.source, clock_unit, clocks_by_layer)) as pool:
    for layer, box, present, added, placed in pool.imap(fill_tile, tasks, chunksize=8):
        before[layer, box] = present
        after[layer, box] = present + added
        for cell_name, x, y, ax, ay, bx, by, na, nb in placed:
            cell = layout.cell(cell_name)
            trans = db.Trans(db.Vector(x, y))
            if na > 1 or nb > 1:
                top.insert(db.CellInstArray(cell.cell_index(), trans, db.Vector(ax, ay), db.Vector(bx, by), na, nb))
            else:
                top.insert(db.CellInstArray(cell.cell_index(), trans))
            counts[layer] += max(na, 1) * max(nb, 1)

layout.delete_cell(scratch.cell_index())
# tiles come back in task order and the file carries no time stamps, so the same layout gives the same bytes
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.target, options)


# density as the kit's deck takes it: drawing and filler, over the die and over every 800 um window
def density(areas, layer, window):
    inside = [box for box in boxes if window.contains(db.Point(box[0], box[1])) and window.contains(db.Point(box[2], box[3]))]
    return sum(areas[layer, box] for box in inside) / window.area()


windows = [db.Box(x, y, x + units(WINDOW), y + units(WINDOW)) & chip for x in columns for y in rows]
for layer, (name, *rules) in enumerate(LAYERS):
    worst = [min(density(areas, layer, window) for window in windows) for areas in (before, after)]
    print(f"metal_fill: {name} {counts[layer]} squares, die {100 * density(before, layer, chip):.2f}% -> "
          f"{100 * density(after, layer, chip):.2f}%, worst 800 um window {100 * worst[0]:.2f}% -> {100 * worst[1]:.2f}%")
