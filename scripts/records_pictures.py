import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# units by the instance below u_core that holds them, with their colours
UNITS = [
    ("labeler", ["labeler"], 0x1f77b4),
    ("moment_acc", ["moment_acc"], 0xff7f0e),
    ("centroid", ["centroid"], 0x2ca02c),
    ("plot_queue", ["plot_queue"], 0xd62728),
    ("assoc", ["assoc"], 0x9467bd),
    ("track_filter", ["track_filter"], 0x8c564b),
    ("track_mgr", ["track_mgr"], 0xe377c2),
    ("report_queue and report_tx", ["report_queue", "report_tx"], 0x17becf),
    ("video_rx", ["video_rx"], 0xbcbd22),
    ("spi_slave and host_regs", ["spi_slave", "host_regs"], 0x1b1b7a),
    ("mbist", ["mbist"], 0xf5c242),
    ("clock_reset", ["clock_reset"], 0x7fd17f),
    ("clock tree", [], 0x000000),
    ("scan_en tree", [], 0xff00ff),
    ("spare cells and revision ties", [], 0xff0000),
    ("not assigned", [], 0xc0c0c0),
]
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clock_balance|cts_)")
SCAN_TREE = re.compile(r"^scan_en_buffer")
SPARES = re.compile(r"^(spare_|u_rev_bit)")
PAD_MASTERS = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_)")
NET_LIMIT = 16
ROUNDS = 30

STEPS = ["congestion.rpt", "congestion_post_repair_design.rpt", "congestion_post_repair_timing.rpt",
         "congestion_post_recover_power.rpt"]
OVERFLOW = [(1, "1 track", 0xffd000), (2, "2 tracks", 0xff7000), (3, "3 or more", 0xd00000)]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, core rows, placement blockages and components of a DEF, in database units."""
    layout = {"components": [], "blockages": [], "rows": []}
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                at = words.index("(")
                layout["components"].append((words[1].replace("\\", ""), words[2], int(words[at + 1]),
                                             int(words[at + 2]), words[at + 4]))
            elif section == "BLOCKAGES" and words[:3] == ["-", "PLACEMENT", "RECT"]:
                layout["blockages"].append([int(words[i]) for i in (4, 5, 8, 9)])
    for key in ("units", "die"):
        if key not in layout:
            raise ValueError("%s has no %s" % (path, key.upper()))
    return layout


def read_netlist(path):
    """Instances with their masters and nets, from a flat netlist."""
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError("unparsed statement in %s: %s" % (path, statement[:80]))
        master, name, pins = match.groups()
        nets = []
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            for net in value.strip(" {}\n").split(","):
                net = net.strip().replace("\\", "")
                if net:
                    nets.append(net)
        instances[name.replace("\\", "")] = (master, nets)
    return instances


def unit_of(name, prefixes):
    match = re.match(r"u_core\.u_(\w+)\.", name)
    return prefixes.get(match.group(1)) if match else None


def assign_units(instances, sizes):
    """Unit of each standard cell: by name where the name has one, else by the units of its neighbours."""
    prefixes = {module: index for index, (_, modules, _) in enumerate(UNITS) for module in modules}
    clock_tree = [label for label, _, _ in UNITS].index("clock tree")
    scan_tree = clock_tree + 1
    spares = clock_tree + 2
    unit = {}
    for name, (master, nets) in instances.items():
        if CLOCK_TREE.match(name):
            unit[name] = clock_tree
        elif SCAN_TREE.match(name):
            unit[name] = scan_tree
        elif SPARES.match(name):
            unit[name] = spares
        else:
            found = unit_of(name, prefixes)
            if found is not None:
                unit[name] = found

    # nets of a few pins carry the votes; a net named inside a unit votes for it as well
    members = defaultdict(list)
    for name, (master, nets) in instances.items():
        if PAD_MASTERS.match(master):
            continue
        for net in set(nets):
            members[net].append(name)
    small = {net: names for net, names in members.items() if len(names) <= NET_LIMIT}
    net_unit = {net: unit_of(net, prefixes) for net in small}

    rounds = 0
    open_cells = [name for name, (master, _) in instances.items()
                  if name not in unit and master in sizes and not PAD_MASTERS.match(master)]
    while open_cells and rounds < ROUNDS:
        rounds += 1
        chosen = {}
        for name in open_cells:
            votes = Counter()
            for net in set(instances[name][1]):
                if net not in small:
                    continue
                if net_unit[net] is not None:
                    votes[net_unit[net]] += 1.0
                others = [unit[other] for other in small[net] if other != name and other in unit
                          and unit[other] < clock_tree]
                for found in others:
                    votes[found] += 1.0 / len(small[net])
            if votes:
                chosen[name] = max(sorted(votes), key=lambda key: votes[key])
        if not chosen:
            break
        unit.update(chosen)
        open_cells = [name for name in open_cells if name not in chosen]
    return unit, rounds, open_cells


def placed_box(component, sizes, scale):
    name, master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * scale), y + round(height * scale))


class Drawing:
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("records")
        self.styles = []

    def layer(self, color, fill=True, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, color, fill, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def text(self, layer, words, x, y, size):
        """Text as polygons, with its capital height in database units."""
        glyphs = db.TextGenerator.default_generator().text(words, self.layout.dbu, size * self.layout.dbu / 0.7)
        self.top.shapes(layer).insert(glyphs.moved(round(x), round(y)))

    def save(self, path, width):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("bitmap-oversampling", "2")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, color, fill, frame in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = "%d/0@1" % self.layout.get_info(index).layer
            node.fill_color = color
            node.frame_color = color
            node.text_color = color
            node.dither_pattern = 0 if fill else 1
            node.width = frame
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        area = self.top.dbbox()
        view.zoom_box(area.enlarged(area.width() * 0.01, area.height() * 0.01))
        height = round(width * area.height() / area.width())
        view.save_image(path, width, height)


def caption(drawing, layer, words, box, scale):
    """Words centred in a box on one to three lines, whichever gives the largest text up to 40 um."""
    best = None
    for lines in ([" ".join(words)], [" ".join(words[:-1]), words[-1]], words):
        size = min(40 * scale, 0.85 * box.width() / (0.86 * max(len(line) for line in lines)),
                   0.8 * box.height() / (1.5 * len(lines)))
        if best is None or size > best[0] + 1:
            best = (size, lines)
    size, lines = best
    top = box.center().y + 1.5 * size * len(lines) / 2
    for number, line in enumerate(lines):
        width = 0.86 * size * len(line)
        drawing.text(layer, line, box.center().x - width / 2, top - 1.5 * size * (number + 1) + 0.25 * size, size)


def frame(drawing, layout, sizes, macros, labels):
    """Die, core, pads, macros and the keep-out, shared by both pictures."""
    scale = layout["units"]
    x0, y0, x1, y1 = layout["die"]
    outline = drawing.layer(0x404040, fill=False, width=1)
    pads = drawing.layer(0xe4e4e4)
    macro_layer = drawing.layer(0xe8e8e8)
    macro_frame = drawing.layer(0x303030, fill=False, width=2)
    keepout = drawing.layer(0x606060, fill=False, width=2)
    text = drawing.layer(0x000000)
    drawing.box(outline, db.Box(x0, y0, x1, y1))
    if layout["rows"]:
        left = min(row[1] for row in layout["rows"])
        bottom = min(row[2] for row in layout["rows"])
        right = max(row[1] + row[3] * row[4] for row in layout["rows"])
        top = max(row[2] + round(sizes[row[0]][1] * scale) for row in layout["rows"])
        drawing.box(outline, db.Box(left, bottom, right, top))
    for component in layout["components"]:
        if PAD_MASTERS.match(component[1]):
            drawing.box(pads, placed_box(component, sizes, scale))
    for component in macros:
        box = placed_box(component, sizes, scale)
        drawing.box(macro_layer, box)
        drawing.box(macro_frame, box)
        if labels:
            lines = list(re.match(r"u_core\.u_(\w+)\.(\w+)\.u_macro$", component[0]).groups())
            lines.append(re.sub(r"^RM_IHPSG13_1P_(\w+?)_.*", r"\1", component[1]))
            caption(drawing, text, lines, box, scale)
    for blockage in layout["blockages"]:
        box = db.Box(*blockage)
        drawing.box(keepout, box)
        drawing.box(keepout, db.Box(box.left, box.bottom, box.right, box.top).enlarged(-4 * scale))
        if labels:
            caption(drawing, text, ["analog", "keep-out"], box, scale)
    return text


def legend(drawing, layout, text, entries, title, notes):
    """Title above the die, legend in three columns below it."""
    scale = layout["units"]
    x0, y0, x1, y1 = layout["die"]
    drawing.text(text, title, x0, y1 + 50 * scale, 60 * scale)
    rows = (len(entries) + 1) // 2
    column = (x1 - x0) / 2
    for index, (label, layer) in enumerate(entries):
        left = x0 + (index // rows) * column
        y = y0 - (110 + 85 * (index % rows)) * scale
        drawing.box(layer, db.Box(round(left), round(y), round(left + 60 * scale), round(y + 50 * scale)))
        drawing.text(text, label, left + 90 * scale, y + 5 * scale, 40 * scale)
    for number, line in enumerate(notes):
        drawing.text(text, line, x0, y0 - (110 + 85 * rows + 30 + 50 * number) * scale, 32 * scale)


def placement_picture(layout, instances, sizes, path, width, source):
    unit, rounds, unassigned = assign_units(instances, sizes)
    drawing = Drawing(layout["units"])
    macros = [c for c in layout["components"] if c[1].startswith("RM_")]
    layers = [drawing.layer(color) for _, _, color in UNITS]
    counts = Counter()
    for component in layout["components"]:
        name, master = component[0], component[1]
        if name not in instances or master.startswith("RM_") or PAD_MASTERS.match(master):
            continue
        found = unit.get(name, len(UNITS) - 1)
        counts[found] += 1
        drawing.box(layers[found], placed_box(component, sizes, layout["units"]))
    text = frame(drawing, layout, sizes, macros, True)
    entries = [("%s (%d)" % (label, counts[index]), layers[index]) for index, (label, _, _) in enumerate(UNITS)]
    legend(drawing, layout, text, entries, "Standard cells by unit",
           [source, "units by name, else by the nets of the cell (%d rounds)" % rounds])
    drawing.save(path, width)
    return counts, rounds, unassigned


def read_congestion(folder):
    report = None
    for step in STEPS:
        if os.path.exists(os.path.join(folder, step)):
            report = os.path.join(folder, step)
    if report is None:
        raise FileNotFoundError("no congestion report in %s" % folder)
    edges = []
    entry = {}
    for number, line in enumerate(open(report), 1):
        line = line.strip()
        if line.startswith("violation type:"):
            entry = {"direction": line.split()[2]}
        elif line.startswith("srcs:"):
            continue
        elif line.startswith("comment:"):
            match = re.match(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$", line)
            if not match:
                raise ValueError("%s:%d: unparsed line: %s" % (report, number, line))
            entry.update(capacity=int(match.group(1)), usage=int(match.group(2)), overflow=int(match.group(3)))
            if entry["overflow"] < 1:
                raise ValueError("%s:%d: not an overflow: %s" % (report, number, line))
        elif line.startswith("bbox ="):
            match = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)$", line)
            if not match or "overflow" not in entry or entry["direction"] not in ("Horizontal", "Vertical"):
                raise ValueError("%s:%d: unparsed entry: %s" % (report, number, line))
            entry["box"] = [float(value) for value in match.groups()[:4]]
            edges.append(entry)
            entry = {}
        elif line:
            raise ValueError("%s:%d: unparsed line: %s" % (report, number, line))
    return report, edges


def congestion_picture(layout, instances, sizes, folder, path, width, source):
    report, edges = read_congestion(folder)
    scale = layout["units"]
    drawing = Drawing(scale)
    cells = drawing.layer(0xececec)
    macros = [c for c in layout["components"] if c[1].startswith("RM_")]
    for component in layout["components"]:
        if component[0] in instances and not component[1].startswith("RM_") and not PAD_MASTERS.match(component[1]):
            drawing.box(cells, placed_box(component, sizes, scale))
    text = frame(drawing, layout, sizes, macros, True)
    layers = [drawing.layer(color) for _, _, color in OVERFLOW]
    counts = Counter()
    for edge in edges:
        level = min(edge["overflow"], len(OVERFLOW)) - 1
        counts[(level, edge["direction"])] += 1
        # a gcell is under 3 px wide at this size, so each mark is drawn three gcells wide around its own
        x0, y0, x1, y1 = (round(value * scale) for value in edge["box"])
        drawing.box(layers[level], db.Box(x0, y0, x1, y1).enlarged(x1 - x0, y1 - y0))
    entries = [("%s over (%d H, %d V)" % (label, counts[(level, "Horizontal")], counts[(level, "Vertical")]),
                layers[level]) for level, (_, label, _) in enumerate(OVERFLOW)]
    legend(drawing, layout, text, entries, "Global route: gcells over the adjusted capacity",
           [source, "%s, marks three gcells wide" % report])
    drawing.save(path, width)
    return report, len(edges), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--grt-reports", required=True)
    parser.add_argument("--placement", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = lef_sizes([os.path.join(platform, name) for name in
                       ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")] +
                      [os.path.join(sram, "RM_IHPSG13_1P_%s_c2_bm_bist.lef" % macro)
                       for macro in ("512x64", "512x16", "256x48", "512x32")])
    layout = read_def(args.def_file)
    instances = read_netlist(args.netlist)
    missing = sorted({c[1] for c in layout["components"] if c[1] not in sizes})
    if missing:
        raise ValueError("no LEF size for %s" % " ".join(missing))
    placed = {c[0] for c in layout["components"]}
    unplaced = [name for name in instances if name not in placed]
    if unplaced:
        raise ValueError("%d netlist instances are not in the DEF, such as %s" % (len(unplaced), unplaced[0]))

    counts, rounds, unassigned = placement_picture(layout, instances, sizes, args.placement, args.width,
                                                  args.def_file)
    for index, (label, _, _) in enumerate(UNITS):
        print("unit %s: %d cells" % (label, counts[index]))
    print("assigned through nets in %d rounds, %d cells left without a unit: %s" % (rounds, len(unassigned),
                                                                                     " ".join(unassigned[:20])))
    report, edges, levels = congestion_picture(layout, instances, sizes, args.grt_reports, args.congestion,
                                               args.width, args.def_file)
    print("congestion: %d gcell edges over capacity in %s" % (edges, report))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print("records pictures: %s" % error, file=sys.stderr)
        sys.exit(1)
