#!/usr/bin/env python3
import argparse
import collections
import re
import sys

EDGES = ("west", "south", "east", "north")


def rectangles(def_path, sections):
    """(net, layer, x0, y0, x1, y1) of every routed wire in the given sections, in DEF units"""
    section = None
    net = None
    layer = None
    width = 0
    with open(def_path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("SPECIALNETS", "NETS") and section is None:
                section = words[0] if words[0] in sections else "skip"
                continue
            if section and words[0] == "END" and words[1:2] in (["SPECIALNETS"], ["NETS"]):
                section = None
                continue
            if section in (None, "skip"):
                continue
            if words[0] == "-":
                net = words[1]
            routed = re.search(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+)(?: (\d+))?(.*)", line)
            if not routed:
                continue
            layer = routed.group(1)
            width = int(routed.group(2)) if section == "SPECIALNETS" and routed.group(2) else 0
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", routed.group(3))
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", routed.group(3))
            coordinates = []
            for x, y in points:
                last = coordinates[-1] if coordinates else (None, None)
                coordinates.append((int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y)))
            if rect and coordinates:
                x, y = coordinates[0]
                yield net, layer, x + int(rect.group(1)), y + int(rect.group(2)), x + int(rect.group(3)), y + int(rect.group(4))
            elif len(coordinates) == 2:
                (x0, y0), (x1, y1) = coordinates
                across = width // 2
                side_x, side_y = (0, across) if y0 == y1 else (across, 0)
                yield net, layer, min(x0, x1) - side_x, min(y0, y1) - side_y, max(x0, x1) + side_x, max(y0, y1) + side_y
            elif len(coordinates) == 1:
                x, y = coordinates[0]
                yield net, layer, x, y, x, y


def gds_inside(gds, keepout, border):
    """shapes of the GDS inside the keep-out, less a border at its edges, by layer; boundary layers aside"""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    x0, y0, x1, y1 = (round(value / layout.dbu) for value in keepout)
    inner = db.Region(db.Box(x0, y0, x1, y1).enlarged(-round(border / layout.dbu), -round(border / layout.dbu)))
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 4 and info.layer in (39, 189):
            continue
        shapes = db.Region(top.begin_shapes_rec_touching(index, inner.bbox())) & inner
        if not shapes.is_empty():
            found[f"{info.layer}/{info.datatype}"] = (shapes.count(), shapes.area() * layout.dbu ** 2)
    return found


def main():
    parser = argparse.ArgumentParser(description="the analog keep-out: nothing inside it, and the supply ends at its edges")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", help="the GDS, whose shapes inside the keep-out are counted too")
    parser.add_argument("--keepout", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="um; by default the DEF's only placement blockage")
    parser.add_argument("--margin", type=float, default=30.0, help="um outside an edge that counts as at the edge")
    parser.add_argument("--border", type=float, default=1.0, help="um inside the edges where cell layers may overhang")
    args = parser.parse_args()

    units = None
    blockages = []
    with open(args.def_path) as file:
        for line in file:
            if line.startswith("UNITS"):
                units = float(line.split()[3])
            elif "PLACEMENT RECT" in line:
                blockages.append([float(value) for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])])
            elif line.startswith("SPECIALNETS"):
                break
    if args.keepout:
        keepout = args.keepout
    elif len(blockages) == 1 and units:
        keepout = [value / units for value in blockages[0]]
    else:
        print(f"CHECK keepout: FAIL {len(blockages)} placement blockages in {args.def_path}, expected the keep-out alone")
        return 1
    x0, y0, x1, y1 = (round(value * units) for value in keepout)
    margin = round(args.margin * units)
    inside = collections.Counter()
    ends = collections.defaultdict(set)
    for net, layer, left, bottom, right, top in rectangles(args.def_path, ("SPECIALNETS", "NETS")):
        if right > x0 and left < x1 and top > y0 and bottom < y1:
            inside[(net, layer)] += 1
            continue
        if net not in ("VDD", "VSS"):
            continue
        # a supply shape that stops within the margin of an edge, beside the keep-out
        spans_y = bottom < y1 and top > y0
        spans_x = left < x1 and right > x0
        if spans_y and x0 - margin <= right <= x0:
            ends[(net, layer, "west")].add(round((bottom + top) / 2 / units, 2))
        if spans_y and x1 <= left <= x1 + margin:
            ends[(net, layer, "east")].add(round((bottom + top) / 2 / units, 2))
        if spans_x and y0 - margin <= top <= y0:
            ends[(net, layer, "south")].add(round((left + right) / 2 / units, 2))
        if spans_x and y1 <= bottom <= y1 + margin:
            ends[(net, layer, "north")].add(round((left + right) / 2 / units, 2))

    print(f"keep-out {' '.join(f'{value:.2f}' for value in keepout)} um; supply shapes within {args.margin:g} um of an edge:")
    for net, layer, edge in sorted(ends, key=lambda key: (EDGES.index(key[2]), key[1], key[0])):
        places = sorted(ends[(net, layer, edge)])
        print(f"  {edge} edge, {net} {layer}: {len(places)} at {', '.join(f'{place:g}' for place in places[:8])}"
              f"{' ...' if len(places) > 8 else ''}")
    misses = []
    if inside:
        misses.append(f"{sum(inside.values())} wires or vias of the DEF inside, first {' '.join(next(iter(inside)))}")
    if args.gds:
        try:
            found = gds_inside(args.gds, keepout, args.border)
        except (OSError, RuntimeError) as error:
            print(f"CHECK keepout: FAIL cannot read {args.gds}: {error}")
            return 1
        for layer, (count, area) in sorted(found.items()):
            print(f"  GDS layer {layer}: {count} shapes, {area:,.1f} um2 inside")
        if found:
            misses.append(f"GDS shapes on {len(found)} layers inside ({', '.join(sorted(found))})")
    source = f"{args.def_path}{' and ' + args.gds if args.gds else ''}"
    if misses:
        print(f"CHECK keepout: FAIL {'; '.join(misses)} ({source})")
        return 1
    print(f"CHECK keepout: PASS no wire, via or GDS shape inside the keep-out, {args.border:g} um border aside ({source})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
