#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"sg13g2_(fill|decap)_\d+|sg13g2_antenna\w*|\w*tap\w*|sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+")
SUPPLY_NETS = {"VDD", "VSS", "IOVDD", "IOVSS"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+|\\\S+)\s*\((.*?)\)\s*(?:,|$)", re.S)


def read_netlist(path):
    """ports with their directions, instances as name -> (master, {pin: net}), and the assign statements"""
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", file.read(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        raise ValueError(f"{path}: {len(modules)} modules, expected one")
    _, _, body = modules[0]
    ports = {}
    instances = {}
    assigns = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            bits = re.fullmatch(r"\[(\d+):(\d+)\]", words[1]) if len(words) == 3 else None
            if bits:
                high, low = sorted(int(bit) for bit in bits.groups())[::-1]
                for bit in range(low, high + 1):
                    ports[f"{words[-1]}[{bit}]"] = words[0]
            else:
                ports[words[-1]] = words[0]
        elif words[0] == "wire":
            continue
        elif words[0] == "assign":
            assigns.add(" ".join(words[1:]))
        else:
            match = STATEMENT.match(statement)
            if not match:
                raise ValueError(f"{path}: unreadable statement {statement[:80]!r}")
            master, name, connections = match.groups()
            pins = {pin: " ".join(net.split()) for pin, net in PIN.findall(connections.strip() + ",")}
            if connections.strip() and not pins:
                raise ValueError(f"{path}: no pins read on {name}")
            instances[name.lstrip("\\")] = (master, pins)
    return ports, instances, assigns


def read_def(path):
    die = None
    units = None
    components = {}
    ports = []
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[0] in ("COMPONENTS", "PINS") and section is None:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
            elif section == "PINS" and words[0] == "-":
                ports.append(words[1])
            elif words[0] == "NETS":
                break
    if units is None or die is None or len(die) != 4:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return [value / units for value in die], components, ports


def signal_pins(pins):
    return {pin: net for pin, net in pins.items() if net not in SUPPLY_NETS}


def check_netlists(def_path, timing_path, lvs_path, reference_path):
    die, components, def_ports = read_def(def_path)
    timing_ports, timing, timing_assigns = read_netlist(timing_path)
    lvs_ports, lvs, lvs_assigns = read_netlist(lvs_path)
    misses = []
    physical = {name for name, master in components.items() if PHYSICAL.fullmatch(master)}
    logical = {name: master for name, master in components.items() if name not in physical}

    found = sorted(name for name, (master, _) in timing.items() if PHYSICAL.fullmatch(master))
    if found:
        misses.append(f"timing netlist holds {len(found)} physical cells, first {found[0]}")
    if set(timing) != set(logical):
        misses.append(f"timing netlist: {len(set(logical) - set(timing))} cells of the layout missing, "
                      f"{len(set(timing) - set(logical))} not in the layout")
    if any(timing[name][0] != master for name, master in logical.items() if name in timing):
        misses.append("timing netlist: some cells have another master than in the layout")
    supplies = sorted(SUPPLY_NETS & set(timing_ports))
    if supplies or any(net in SUPPLY_NETS for _, pins in timing.values() for net in pins.values()):
        misses.append(f"timing netlist has supply ports or pins ({', '.join(supplies) or 'pins'})")

    if set(lvs) != set(components):
        misses.append(f"LVS netlist: {len(set(components) - set(lvs))} cells of the layout missing, "
                      f"{len(set(lvs) - set(components))} not in the layout")
    missing_supplies = sorted(SUPPLY_NETS - {port for port, kind in lvs_ports.items() if kind == "inout"})
    if missing_supplies:
        misses.append(f"LVS netlist lacks the supply ports {', '.join(missing_supplies)}")
    unpowered = []
    for name, (master, pins) in lvs.items():
        nets = set(pins.values()) & SUPPLY_NETS
        if master.startswith("bondpad_"):
            continue
        needed = SUPPLY_NETS if master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")) else {"VDD", "VSS"}
        if not needed <= nets:
            unpowered.append(name)
    if unpowered:
        misses.append(f"LVS netlist: {len(unpowered)} cells without both supplies, first {unpowered[0]}")
    differ = [name for name in timing if name in lvs and signal_pins(lvs[name][1]) != timing[name][1]]
    if differ:
        misses.append(f"{len(differ)} cells wired differently in the two netlists, first {differ[0]}")
    if timing_assigns != lvs_assigns:
        misses.append("the two netlists differ in their assign statements")
    if set(def_ports) != set(lvs_ports) or set(def_ports) - SUPPLY_NETS != set(timing_ports):
        misses.append("ports differ between the layout and the netlists")

    compared = "not compared with the router's netlist"
    if reference_path:
        _, reference, _ = read_netlist(reference_path)
        if {name: master for name, (master, _) in reference.items()} != {name: master for name, (master, _) in timing.items()}:
            misses.append(f"timing netlist and {reference_path} differ in cells or masters")
        rewired = [name for name in timing if name in reference and reference[name][1] != timing[name][1]]
        if rewired:
            misses.append(f"{len(rewired)} cells wired differently from {reference_path}, first {rewired[0]}")
        compared = f"equal to {reference_path} cell by cell and pin by pin"
    figures = (f"timing netlist {len(timing)} cells, no physical cell, {compared}; LVS netlist {len(lvs)} cells "
               f"({len(physical)} physical) with supply ports {', '.join(sorted(SUPPLY_NETS))}, every cell powered")
    return misses, figures, die, def_ports


def check_lef(path, die, def_ports, bond_pad):
    with open(path) as file:
        text = file.read()
    misses = []
    size = re.search(r"MACRO grodno\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not size:
        return [f"{path}: no MACRO grodno with a SIZE"], ""
    width, height = float(size.group(1)), float(size.group(2))
    if abs(width - (die[2] - die[0])) > 0.005 or abs(height - (die[3] - die[1])) > 0.005:
        misses.append(f"abstract is {width} by {height} um, the die {die[2] - die[0]} by {die[3] - die[1]} um")
    pins = dict(re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M))
    if set(pins) != set(def_ports):
        misses.append(f"abstract pins differ from the layout's ports: {sorted(set(pins) ^ set(def_ports))[:5]}")
    pad_rect = re.compile(r"LAYER TopMetal2 ;\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)")
    without = []
    for name, body in pins.items():
        rects = [tuple(float(value) for value in rect) for rect in pad_rect.findall(body)]
        if not any(abs(x1 - x0 - bond_pad) < 0.01 and abs(y1 - y0 - bond_pad) < 0.01 for x0, y0, x1, y1 in rects):
            without.append(name)
    if without:
        misses.append(f"{len(without)} pins without a bond pad shape, first {without[0]}")
    if not re.search(r"^\s*OBS\b", text, re.M):
        misses.append("abstract has no obstructions")
    return misses, f"{len(pins)} pins, each with its {bond_pad:g} um bond pad on TopMetal2, size {width} by {height} um"


def main():
    parser = argparse.ArgumentParser(description="the netlists and the abstract handed off, against the layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--timing-netlist", required=True)
    parser.add_argument("--lvs-netlist", required=True)
    parser.add_argument("--reference", help="the router's final netlist")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--bond-pad", type=float, default=70.0)
    args = parser.parse_args()

    status = 0
    try:
        misses, figures, die, def_ports = check_netlists(args.def_path, args.timing_netlist, args.lvs_netlist, args.reference)
    except (OSError, ValueError) as error:
        print(f"CHECK handoff_netlists: FAIL cannot read: {error}")
        return 1
    print(f"CHECK handoff_netlists: {'FAIL' if misses else 'PASS'} {'; '.join(misses) or figures}")
    status |= bool(misses)
    try:
        misses, figures = check_lef(args.lef, die, def_ports, args.bond_pad)
    except OSError as error:
        misses, figures = [f"cannot read: {error}"], ""
    print(f"CHECK handoff_lef: {'FAIL' if misses else 'PASS'} {'; '.join(misses) or figures}")
    status |= bool(misses)
    return status


if __name__ == "__main__":
    sys.exit(main())
