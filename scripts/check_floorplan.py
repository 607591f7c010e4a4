#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import re
import sys

SIDES = {
    "west": {"in": 15, "vdd": 1, "vss": 1, "iovdd": 1, "iovss": 0},
    "east": {"out": 14, "vdd": 1, "vss": 1, "iovdd": 1, "iovss": 1},
    "south": {"signals": 9, "vdd": 1, "vss": 1},
    "north": {"signals": 0, "vdd": 2, "vss": 2},
}
ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
MACRO_ORIENTS = ("R0", "MX")
UTILIZATION_TOLERANCE = 2.5
CHAIN_SPREAD = 0.01


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                sizes.setdefault(macro + "/class", " ".join(words[1:]).rstrip(" ;"))
    return sizes


def statements(path, section):
    """Yield the statements ('- ... ;') of one DEF section as lists of words."""
    inside = False
    words = []
    for line in open(path):
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            if words[0] == "-":
                yield words[1:-1]
            words = []


def read_def(path):
    design = {"rows": [], "components": {}, "nets": {}, "special": [], "blockages": []}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.match(r"^-?\d+(\.\d+)?$", w)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "ROW":
            x, y = float(words[3]), float(words[4])
            count_x, step_x = int(words[7]), float(words[11])
            design["rows"].append((words[2], x, y, count_x, step_x))
    for words in statements(path, "COMPONENTS"):
        name, master = words[0], words[1]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5], word)
        design["components"][name] = (master, place)
    for words in statements(path, "NETS"):
        name = words[0]
        pins = []
        index = 1
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = pins
    for words in statements(path, "SPECIALNETS"):
        routed = False
        width = 0.0
        points = []
        for index, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                routed = True
                width = float(words[index + 2]) if re.match(r"^\d+$", words[index + 2]) else 0.0
                points = []
            elif word == "+" and index + 1 < len(words) and words[index + 1] == "USE":
                routed = False
            elif routed and word == "(":
                x, y = words[index + 1], words[index + 2]
                x = points[-1][0] if x == "*" else float(x)
                y = points[-1][1] if y == "*" else float(y)
                points.append((x, y))
                if len(points) >= 2:
                    design["special"].append((points[-2], points[-1], width))
            elif routed and points and words[index - 1] == ")" and word not in ("(", "+", "NEW"):
                design["special"].append((points[-1], points[-1], 0.0))
    for words in statements(path, "BLOCKAGES"):
        if "PLACEMENT" in words and "RECT" in words:
            at = words.index("RECT")
            design["blockages"].append(tuple(float(words[at + k]) for k in (2, 3, 6, 7)))
    return design


def box(component, sizes, dbu):
    master, place = component
    width, height = sizes[master]
    x, y, orient = place[0], place[1], place[2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width * dbu, y + height * dbu)


def inside(a, b):
    """True if box a reaches into the interior of box b."""
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pin-order", required=True)
    args = parser.parse_args()

    failures = []

    def check(ok, text):
        print(("pass: " if ok else "FAIL: ") + text)
        if not ok:
            failures.append(text)

    settings = read_settings(args.config)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "*.lef")) + glob.glob(os.path.join(sram, "*.lef")))
    design = read_def(args.def_file)
    dbu = design["dbu"]
    components = design["components"]

    # routing layers
    check(settings.get("MAX_ROUTING_LAYER") == "TopMetal1" and
          settings.get("MIN_ROUTING_LAYER") in ("Metal1", "Metal2"),
          "signal routing from %s to %s, within Metal1 to TopMetal1" %
          (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))

    # core: the rows, which stay whole under the keep-out
    rows = design["rows"]
    check(bool(rows), "the DEF has rows")
    if not rows:
        return report(failures)
    row_height = sizes[rows[0][0]][1] * dbu
    core = (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] * r[4] for r in rows), max(r[2] for r in rows) + row_height)
    width, height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    check(abs(width - height) < 1.0, "core is square: %.2f x %.2f um" % (width, height))
    side = float(settings.get("KEEPOUT_SIZE", 0))
    keepout = (core[2] - side * dbu, core[3] - side * dbu, core[2], core[3])

    # keep-out: rows whole, a placement blockage, no cell and no supply wire inside
    covered = [r for r in rows if keepout[1] <= r[2] < keepout[3] and r[1] <= keepout[0]
               and r[1] + r[3] * r[4] >= keepout[2]]
    check(len(covered) >= int(side * dbu / row_height) - 1,
          "rows run whole through the keep-out (%d rows)" % len(covered))
    check(any(b[0] <= keepout[0] and b[1] <= keepout[1] and b[2] >= keepout[2] and b[3] >= keepout[3]
              for b in design["blockages"]), "a placement blockage covers the keep-out")
    intruders = [name for name, component in components.items()
                 if component[1] and component[0] in sizes and inside(box(component, sizes, dbu), keepout)]
    check(not intruders, "no instance in the keep-out%s" % (": " + ", ".join(intruders[:5]) if intruders else ""))
    wires = []
    for start, end, wide in design["special"]:
        across_x = wide / 2 if start[0] == end[0] else 0.0
        across_y = wide / 2 if start[1] == end[1] else 0.0
        shape = (min(start[0], end[0]) - across_x, min(start[1], end[1]) - across_y,
                 max(start[0], end[0]) + across_x, max(start[1], end[1]) + across_y)
        if inside(shape, keepout) or (start == end and keepout[0] < start[0] < keepout[2]
                                      and keepout[1] < start[1] < keepout[3]):
            wires.append(shape)
    check(not wires, "no supply wire in the keep-out (%d found)" % len(wires))

    # utilization: standard cells and macros over the core less the keep-out
    # the spare cells are the layout's own, so the target's figure is taken without them and given beside
    cell_area = 0.0
    spare_area = 0.0
    macro_area = 0.0
    for name, (master, place) in components.items():
        kind = sizes.get(master + "/class", "")
        if master not in sizes or kind.startswith("PAD") or "fill" in master or "Filler" in master:
            continue
        area = sizes[master][0] * sizes[master][1]
        if kind.startswith("BLOCK"):
            macro_area += area
        elif kind.startswith("CORE") and name.startswith("spare_"):
            spare_area += area
        elif kind.startswith("CORE"):
            cell_area += area
    target = 100 * float(settings.get("CORE_TARGET_UTILIZATION", 0))
    free = width * height - side * side
    utilization = 100 * (cell_area + macro_area) / free
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          "utilization %.2f%% without the spare cells, %.2f%% with them (cells %.0f um2, spares %.0f um2, macros "
          "%.0f um2) against %.0f%%" % (utilization, utilization + 100 * spare_area / free, cell_area, spare_area,
                                      macro_area, target))

    # macros: nine, R0 or MX, inside the core
    macros = {name: c for name, c in components.items() if sizes.get(c[0] + "/class", "").startswith("BLOCK")}
    check(len(macros) == 9, "nine macros placed (%d)" % len(macros))
    for name, component in sorted(macros.items()):
        orient = component[1][2] if component[1] else "unplaced"
        check(ORIENTS.get(orient) in MACRO_ORIENTS, "%s in %s" % (name, ORIENTS.get(orient, orient)))
        check(component[1] is not None and not inside(box(component, sizes, dbu), keepout),
              "%s clear of the keep-out" % name)

    # pads: committed order, sides and per-side contents
    order = list(csv.DictReader(open(args.pin_order)))
    check([int(row["position"]) for row in order] == list(range(1, 73)), "pin order lists positions 1 to 72")
    for name, want in SIDES.items():
        kinds = [row["kind"] for row in order if row["side"] == name]
        have = {kind: kinds.count(kind) for kind in set(kinds)}
        have["signals"] = have.get("in", 0) + have.get("out", 0)
        check(len(kinds) == 18 and all(have.get(k, 0) == v for k, v in want.items()) and
              (name in ("west", "east") or (have.get("iovdd", 0) >= 2 and have.get("iovss", 0) >= 2)),
              "%s side holds %s" % (name, ", ".join("%s %d" % (k, have[k]) for k in sorted(have) if have[k])))
    for name in ("south", "north"):
        rows_side = [row for row in order if row["side"] == name]
        east_end = rows_side[-2:] if name == "south" else rows_side[:2]
        check(sorted(row["kind"] for row in east_end) == ["iovdd", "iovss"], "%s side ends east with an I/O pair" % name)

    die = design["die"]
    along = {}
    for row in order:
        if row["kind"] == "nc":
            continue
        instance = "u_pad_" + row["name"].replace("[", "").replace("]", "")
        found = [n for n in components if n == instance or n.startswith(instance + ".")]
        found = [n for n in found if components[n][0].startswith("sg13g2_IOPad")]
        if len(found) != 1 or not components[found[0]][1]:
            check(False, "pad of %s at position %s is placed" % (row["name"], row["position"]))
            continue
        x0, y0, x1, y1 = box(components[found[0]], sizes, dbu)
        center = ((x0 + x1) / 2, (y0 + y1) / 2)
        distance = {"south": center[1] - die[1], "north": die[3] - center[1],
                    "west": center[0] - die[0], "east": die[2] - center[0]}
        side = min(distance, key=distance.get)
        check(side == row["side"], "%s (position %s) on the %s side" % (row["name"], row["position"], side))
        # counter-clockwise: east along the south side, north along the east, west along the north, south along the west
        along[int(row["position"])] = {"south": center[0], "east": center[1],
                                       "north": -center[0], "west": -center[1]}[row["side"]]
    positions = sorted(along)
    for side_index in range(4):
        block = [p for p in positions if side_index * 18 < p <= side_index * 18 + 18]
        check(all(along[a] < along[b] for a, b in zip(block, block[1:])),
              "pads %d to %d stand in the committed order" % (side_index * 18 + 1, side_index * 18 + 18))

    # scan chains, traced from each scan-out pad back to its scan-in pad
    nets = design["nets"]
    driver = {}
    net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if pin in ("Q", "X", "Y", "p2c"):
                driver[net] = (instance, pin)
    scan_flops = {n for n, c in components.items() if re.match(r"sg13g2_sdf", c[0])}
    lengths = []
    seen = set()
    chains = int(settings.get("SCAN_CHAINS", 4))
    for chain in range(chains):
        pad = "u_pad_rpt_d%d" % chain
        pad = next((n for n in components if n.startswith(pad + ".") and components[n][0].startswith("sg13g2_IOPad")), None)
        net = net_of.get((pad, "c2p"))
        length = 0
        start = None
        steps = 0
        while net in driver and steps < len(components):
            steps += 1
            instance, pin = driver[net]
            master = components[instance][0]
            if master.startswith("sg13g2_IOPadIn"):
                start = instance
                break
            if instance in scan_flops:
                if instance in seen:
                    break
                seen.add(instance)
                length += 1
                net = net_of.get((instance, "SCD"))
            elif re.match(r"sg13g2_(buf|inv|dlygate)", master) or master.startswith("sg13g2_dllrq"):
                net = net_of.get((instance, "A" if "dllrq" not in master else "D"))
            elif master.startswith("sg13g2_mux2"):
                net = net_of.get((instance, "A1"))
            else:
                break
        expected = "u_pad_vid_d%d" % chain
        check(start is not None and start.startswith(expected + "."),
              "chain %d runs from vid_d[%d] to rpt_d[%d] (%d flops)" % (chain, chain, chain, length))
        lengths.append(length)
    if lengths and max(lengths) > 0:
        check((max(lengths) - min(lengths)) <= max(1, CHAIN_SPREAD * max(lengths)),
              "chains of near-equal length: %s" % " ".join(str(n) for n in lengths))
    spares = {name for name in scan_flops if re.match(r"spare_\d+_flop$", name)}
    check(seen == scan_flops - spares, "every scan flop but the %d spare flops is on a chain (%d of %d)"
          % (len(spares), len(seen), len(scan_flops) - len(spares)))

    return report(failures)


def report(failures):
    print("%d failed" % len(failures) if failures else "floorplan and scan targets hold")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
