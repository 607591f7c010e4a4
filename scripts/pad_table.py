#!/usr/bin/env python3
import argparse
import csv
import difflib
import os
import re
import sys

SIDES = ("south", "east", "north", "west")
PER_SIDE = 18
CELLS = {
    "in": ("sg13g2_IOPadIn",),
    "out": ("sg13g2_IOPadOut4mA", "sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA"),
    "vdd": ("sg13g2_IOPadVdd",),
    "vss": ("sg13g2_IOPadVss",),
    "iovdd": ("sg13g2_IOPadIOVdd",),
    "iovss": ("sg13g2_IOPadIOVss",),
}
SUPPLIES = {
    "vdd": "core supply, 1.2 V",
    "vss": "core ground",
    "iovdd": "pad ring supply, 3.3 V",
    "iovss": "pad ring ground",
}
FUNCTIONS = {
    "clk": ("core clock, 115.2 MHz (128 MHz grade)", "scan clock, 25 MHz", "core clock, 115.2 MHz (128 MHz grade)"),
    "rst_n": ("chip reset, active low", "1 while clk runs", "chip reset, active low"),
    "test_mode": ("0", "1", "0"),
    "scan_en": ("0", "1 to shift, 0 to capture", "0"),
    "spi_sclk": ("SPI clock", "unused, held", "SPI clock"),
    "spi_cs_n": ("SPI select, active low", "unused, held", "SPI select, active low"),
    "spi_mosi": ("SPI data in", "held, capture data", "SPI data in"),
    "spi_miso": ("SPI data out", "capture response", "SPI data out"),
    "irq": ("interrupt, active high", "capture response", "interrupt, BIST done"),
    "vid_clk": ("video clock, 28.8 MHz (32 MHz grade)", "unused, held", "video clock, words dropped"),
    "vid_valid": ("range cell strobe", "held, capture data", "words dropped"),
    "vid_sweep": ("sweep word strobe", "held, capture data", "words dropped"),
    "rpt_clk": ("forwarded report clock", "capture response", "low"),
    "rpt_valid": ("report transfer strobe", "capture response", "low"),
}
# each mode's function of a bus bit: the scan chains enter on vid_d[3:0] and leave on rpt_d[3:0]
BUSES = {
    "vid_d": ("video data bit {bit}", "scan_in[{bit}]", "held, capture data", "words dropped"),
    "rpt_d": ("report data bit {bit}", "scan_out[{bit}]", "capture response", "low"),
}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    """die, components and the pad pin that each port is joined to"""
    die = None
    units = None
    components = {}
    port_pads = {}
    section = None
    net = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if placed:
                    components[words[1]] = (words[2], float(placed.group(1)), float(placed.group(2)), placed.group(3))
            elif section in ("SPECIALNETS", "NETS"):
                if words[0] == "-":
                    net = words
                elif net:
                    net += words
                if net and (words[-1] == ";" or words[0] == "+"):
                    pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(net))
                    ports = [pin for inst, pin in pins if inst == "PIN"]
                    pads = [inst for inst, pin in pins if inst != "PIN" and pin == "pad"]
                    for port in ports:
                        port_pads[port] = pads
                    net = []
    if die is None or units is None or len(die) != 4:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return [value / units for value in die], {name: (master, x / units, y / units, orient)
                                              for name, (master, x, y, orient) in components.items()}, port_pads


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def slot_of(bounds, die, row_start):
    """side and position, 1 to 72 counter-clockwise from the west end of the south side"""
    x0, y0, x1, y1 = bounds
    width, height = die[2] - die[0], die[3] - die[1]
    gaps = {"south": y0 - die[1], "east": die[2] - x1, "north": die[3] - y1, "west": x0 - die[0]}
    side = min(gaps, key=gaps.get)
    length = width if side in ("south", "north") else height
    along = {"south": (x0 + x1) / 2 - die[0], "east": (y0 + y1) / 2 - die[1],
             "north": die[2] - (x0 + x1) / 2, "west": die[3] - (y0 + y1) / 2}[side]
    pitch = (length - 2 * row_start) / PER_SIDE
    index = (along - row_start) / pitch - 0.5
    if abs(index - round(index)) > 0.25 or not 0 <= round(index) < PER_SIDE:
        raise ValueError(f"pad at {bounds} is off the slots of the {side} side")
    return side, SIDES.index(side) * PER_SIDE + round(index) + 1


def functions(kind, name):
    if kind in SUPPLIES:
        return (SUPPLIES[kind],) * 3
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if bus:
        patterns = BUSES[bus.group(1)]
        bit = int(bus.group(2))
        shift = patterns[1] if bit < 4 else patterns[2]
        return patterns[0].format(bit=bit), shift.format(bit=bit), patterns[3].format(bit=bit)
    return FUNCTIONS[name]


def build(pin_order, def_path, lefs):
    sizes = read_sizes(lefs)
    die, components, port_pads = read_def(def_path)
    corners = [component for component in components.values() if component[0] == "sg13g2_Corner"]
    if len(corners) != 4:
        raise ValueError(f"{len(corners)} corner cells in the DEF")
    row_start = min(box(corner, sizes)[2] for corner in corners) - die[0]
    pads = {name: component for name, component in components.items() if component[0].startswith("sg13g2_IOPad")}

    rows = []
    errors = []
    used = set()
    with open(pin_order, newline="") as file:
        for row in csv.DictReader(file):
            position, side, kind, name = int(row["position"]), row["side"], row["kind"], row["name"]
            if kind == "nc":
                rows.append((position, side, "no connect", "I/O filler", "none", ("open",) * 3, None))
                continue
            if kind in ("in", "out"):
                candidates = [pad for pad in port_pads.get(name, []) if pad in pads]
            else:
                candidates = [pad for pad in pads if re.match(rf"u_pad_{re.escape(name)}\.", pad)]
            if len(candidates) != 1:
                errors.append(f"{name}: {len(candidates)} pads in the DEF")
                continue
            instance = candidates[0]
            used.add(instance)
            master = pads[instance][0]
            if master not in CELLS[kind]:
                errors.append(f"{name}: pad cell {master} for kind {kind}")
            found_side, found_position = slot_of(box(pads[instance], sizes), die, row_start)
            if (found_side, found_position) != (side, position):
                errors.append(f"{name}: pin order gives {side} {position}, the DEF has it at {found_side} {found_position}")
            bond = components.get(f"IO_BOND_{instance}")
            if bond is None:
                errors.append(f"{name}: no bond pad")
                continue
            x0, y0, x1, y1 = box(bond, sizes)
            direction = {"in": "input", "out": "output"}.get(kind, "supply")
            signal = kind.upper() if kind in SUPPLIES else name
            rows.append((position, side, signal, master, direction, functions(kind, name), ((x0 + x1) / 2, (y0 + y1) / 2)))
    extra = sorted(set(pads) - used)
    if extra:
        errors.append(f"pads not in the pin order: {', '.join(extra)}")
    nc_positions = {row[0] for row in rows if row[2] == "no connect"}
    for instance, component in pads.items():
        if instance in used:
            continue
        side, position = slot_of(box(component, sizes), die, row_start)
        if position in nc_positions:
            errors.append(f"{instance} stands at no-connect position {position}")
    return sorted(rows), die, errors


def render(rows, die):
    lines = [
        ".. generated by scripts/pad_table.py from flow/pin_order.csv and the placed DEF; do not edit",
        "",
        f"Bond-pad centres are in um from the lower left corner of the die ({die[2] - die[0]:,.2f} by "
        f"{die[3] - die[1]:,.2f} um), in the layout seen from above.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ("Position", "Side", "Signal", "Pad cell", "Direction", "func", "shift", "bist", "Bond pad x", "Bond pad y")
    for index, cell in enumerate(header):
        lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    for position, side, name, master, direction, (func, shift, bist), centre in rows:
        x, y = (f"{centre[0]:.2f}", f"{centre[1]:.2f}") if centre else ("none", "none")
        for index, cell in enumerate((position, side, name, master, direction, func, shift, bist, x, y)):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="pad table of the integration notes, from the pin order and a DEF")
    parser.add_argument("--pin-order", default="flow/pin_order.csv")
    parser.add_argument("--def", dest="def_path", required=True)
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef")
    parser.add_argument("--lef", action="append",
                        default=[os.path.join(platform, "sg13g2_io.lef"), os.path.join(platform, "bondpad_70x70.lef")])
    parser.add_argument("--out", help="write the table")
    parser.add_argument("--check", help="compare with the committed table")
    args = parser.parse_args()
    if bool(args.out) == bool(args.check):
        parser.error("give exactly one of --out and --check")

    try:
        rows, die, errors = build(args.pin_order, args.def_path, args.lef)
    except (OSError, ValueError, KeyError) as error:
        print(f"CHECK pad_table: FAIL cannot build the table: {error}")
        return 1
    if errors:
        print(f"CHECK pad_table: FAIL {len(errors)} of the pin order's rows disagree with {args.def_path}")
        for error in errors:
            print(f"  {error}")
        return 1
    text = render(rows, die)
    if args.out:
        with open(args.out, "w") as file:
            file.write(text)
        print(f"pad table: {len(rows)} positions written to {args.out}")
        return 0
    try:
        with open(args.check) as file:
            committed = file.read()
    except OSError as error:
        print(f"CHECK pad_table: FAIL {error}")
        return 1
    if committed != text:
        diff = list(difflib.unified_diff(committed.splitlines(), text.splitlines(), args.check, args.def_path, lineterm=""))
        changed = sum(1 for line in diff if line.startswith("+") and not line.startswith("+++"))
        print(f"CHECK pad_table: FAIL {changed} lines of {args.check} differ from {args.def_path}")
        print("\n".join(diff[:40]))
        return 1
    print(f"CHECK pad_table: PASS {len(rows)} positions of {args.check} match {args.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
