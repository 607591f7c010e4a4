#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

import numpy

import netlist
import pending

# cluster rows from the bottom up, each tie-low cell holding the inputs of the cells after it in its row
ROWS = (
    (("tielo_0", "sg13g2_tielo"), ("flop", "sg13g2_sdfrbpq_1"), ("mux", "sg13g2_mux2_1"), ("tiehi", "sg13g2_tiehi")),
    (("tielo_1", "sg13g2_tielo"), ("clock_gate", "sg13g2_slgcp_1"), ("buf", "sg13g2_buf_8"),
     ("delay", "sg13g2_dlygate4sd3_1"), ("xor", "sg13g2_xor2_1")),
    (("tielo_2", "sg13g2_tielo"), ("nand2_0", "sg13g2_nand2_1"), ("nand2_1", "sg13g2_nand2_1"),
     ("nor2_0", "sg13g2_nor2_1"), ("nor2_1", "sg13g2_nor2_1"), ("tielo_3", "sg13g2_tielo"),
     ("inv_0", "sg13g2_inv_1"), ("inv_1", "sg13g2_inv_1"), ("aoi", "sg13g2_a21oi_1"), ("oai", "sg13g2_o21ai_1")),
)
ROLES = {role: master for row in ROWS for role, master in row}
TIES = {"sg13g2_tielo", "sg13g2_tiehi"}
SPARE = re.compile(r"spare_(\d{3})_(\w+)$")
USED_PIN = re.compile(r"(\S+)/(\w+)$")
FILLER = re.compile(r"sg13g2_(fill|decap)_")
REVISION_BITS = 4
READ_FLOP = re.compile(r"u_core\.u_host_regs\.reg_rdata\\?\[(\d+)\\?\]")
PATH_LEVELS = 8
LISTED = 5
REPORTED = 200


class ParseError(Exception):
    pass


def lef_files():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return sorted(glob.glob(os.path.join(platform, "*.lef")) + glob.glob(os.path.join(sram, "*.lef")))


def read_lef(paths):
    """Size, class and pins (direction, use) of every macro."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = masters.setdefault(words[1], {"size": None, "class": "", "pins": {}})
                pin = None
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) >= 2:
                pin = macro["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL", "name": words[1]})
            elif words[0] == "END" and len(words) >= 2 and pin is not None and words[1] == pin["name"]:
                pin = None
            elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                pin[words[0].lower()] = words[1].rstrip(";")
            elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif pin is None and words[0] == "CLASS" and not macro["class"]:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
    if not masters:
        raise ParseError("no macro in the LEF files %s" % " ".join(paths))
    return masters


def read_def(path):
    """Units, components (master, status, x, y, orient) and the pins of every net of a DEF."""
    design = {"dbu": None, "components": {}, "nets": {}}
    declared = {}
    ended = set()
    section = None
    words = []
    net = None
    in_pins = False
    number = 0
    for line in open(path):
        number += 1
        if section is None:
            head = line.split()
            if not head:
                continue
            if head[0] == "UNITS" and len(head) >= 4:
                design["dbu"] = float(head[3])
            elif head[0] in ("COMPONENTS", "NETS") and len(head) >= 2:
                if head[0] in declared:
                    raise ParseError("second %s section at line %d" % (head[0], number))
                section = head[0]
                declared[section] = int(head[1])
            continue
        if line.startswith("END " + section):
            if words or net is not None:
                raise ParseError("unfinished statement before line %d" % number)
            ended.add(section)
            section = None
            continue

        if section == "COMPONENTS":
            words.extend(line.split())
            if not words or words[-1] != ";":
                continue
            if words[0] != "-" or len(words) < 4:
                raise ParseError("unreadable component at line %d" % number)
            status = (None, None, None, None)
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    status = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
                elif word == "UNPLACED":
                    status = (word, None, None, None)
            design["components"][words[1]] = (words[2],) + status
            words = []
            continue

        # only the pins of a net, which stand before its first '+'
        tokens = line.split()
        if not tokens:
            continue
        start = 0
        if net is None:
            if tokens[0] != "-" or len(tokens) < 2:
                raise ParseError("unreadable net at line %d" % number)
            net = tokens[1]
            design["nets"][net] = []
            in_pins = True
            start = 2
        if in_pins:
            index = start
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                        raise ParseError("unreadable pin of net %s at line %d" % (net, number))
                    design["nets"][net].append((tokens[index + 1], tokens[index + 2]))
                    index += 4
                elif token in ("+", ";"):
                    in_pins = False
                    break
                else:
                    raise ParseError("unexpected '%s' in net %s at line %d" % (token, net, number))
        if tokens[-1] == ";":
            net = None
            in_pins = False

    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise ParseError("no %s section" % section)
        if section not in ended:
            raise ParseError("%s section does not end" % section)
    if len(design["components"]) != declared["COMPONENTS"]:
        raise ParseError("%d components read, %d declared" % (len(design["components"]), declared["COMPONENTS"]))
    if len(design["nets"]) != declared["NETS"]:
        raise ParseError("%d nets read, %d declared" % (len(design["nets"]), declared["NETS"]))
    if not design["dbu"]:
        raise ParseError("no UNITS line")
    return design


def read_used(path):
    """Spare pins that a metal change uses, one INSTANCE/PIN a line."""
    pins = []
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = USED_PIN.match(text)
        if not match:
            raise ParseError("%s line %d: '%s' is no INSTANCE/PIN" % (path, number, text))
        pins.append((match.group(1), match.group(2)))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clusters", required=True, help="SPARE_CLUSTERS of the flow's configuration")
    parser.add_argument("--lef", nargs="*", help="LEF files; by default every LEF of the platform and the SRAMs")
    parser.add_argument("--reach", type=float, default=150.0,
                        help="um, Manhattan, from any placed cell to the nearest spare of each kind")
    parser.add_argument("--tie-distance", type=float, default=30.0, help="um, Manhattan, from a tie to its loads")
    parser.add_argument("--tie-fanout", type=int, default=8, help="loads of one tie-low cell")
    parser.add_argument("--used", help="spare pins that the metal change uses, one INSTANCE/PIN a line")
    parser.add_argument("--revision", help="expected metal revision, bits 3 to 0 (e.g. 0001)")
    parser.add_argument("--source", default="layout", help="what the layout is, for the figure")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    name = "own_spares"
    try:
        os.makedirs(args.work, exist_ok=True)
        if not re.fullmatch(r"\d+", args.clusters.strip()):
            raise ParseError("the cluster count '%s' is no number" % args.clusters)
        expected_clusters = int(args.clusters)
        if args.revision is not None and not re.fullmatch(r"[01]{%d}" % REVISION_BITS, args.revision):
            raise ParseError("the expected revision '%s' is not %d bits of 0 and 1" % (args.revision, REVISION_BITS))
        used_list = read_used(args.used) if args.used else []
        masters = read_lef(args.lef or lef_files())
        design = read_def(args.def_file)
    except (OSError, KeyError, ValueError, IndexError, ParseError) as error:
        print("CHECK spares: FAIL did not run: %s" % error)
        pending.update(name, "spare cells did not run: %s" % error)
        return 1

    dbu = design["dbu"]
    components = design["components"]
    nets = design["nets"]
    failures = []
    report = []

    def fail(text, items=()):
        items = list(items)
        failures.append(text + ("" if not items else ": " + ", ".join(items[:LISTED]) +
                                (" and %d more" % (len(items) - LISTED) if len(items) > LISTED else "")))
        report.append("FAIL " + text)
        report.extend("    - " + item for item in items[:REPORTED])
        if len(items) > REPORTED:
            report.append("    - and %d more" % (len(items) - REPORTED))

    unknown = sorted({master for master, *_ in components.values() if master not in masters or
                      masters[master]["size"] is None})
    if unknown:
        print("CHECK spares: FAIL did not run: masters without a LEF size: %s" % ", ".join(unknown[:LISTED]))
        pending.update(name, "spare cells did not run: masters without a LEF size")
        return 1

    def centre(instance):
        master, status, x, y, orient = components[instance]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / dbu + width / 2, y / dbu + height / 2

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    def placed(instance):
        return components[instance][1] in ("PLACED", "FIXED", "COVER")

    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    def direction(instance, pin):
        master = components[instance][0] if instance in components else None
        if master is None or pin not in masters[master]["pins"]:
            return ""
        return masters[master]["pins"][pin]["direction"]

    def signal_pins(master, wanted):
        return [pin for pin, info in masters[master]["pins"].items()
                if info["use"] not in ("POWER", "GROUND") and info["direction"].startswith(wanted)]

    # clusters: names, masters, completeness and placement status
    clusters = collections.defaultdict(dict)
    strays = []
    wrong_master = []
    not_fixed = []
    for instance in sorted(components):
        if not instance.startswith("spare_"):
            continue
        match = SPARE.match(instance)
        if not match or match.group(2) not in ROLES:
            strays.append(instance)
            continue
        master = components[instance][0]
        clusters[int(match.group(1))][match.group(2)] = instance
        if master != ROLES[match.group(2)]:
            wrong_master.append("%s is %s, not %s" % (instance, master, ROLES[match.group(2)]))
        if components[instance][1] != "FIXED":
            not_fixed.append("%s %s" % (instance, components[instance][1] or "without placement"))
    spares = {instance: (index, role) for index, roles in clusters.items() for role, instance in roles.items()}

    found = set(clusters)
    missing = sorted(set(range(expected_clusters)) - found)
    extra = sorted(found - set(range(expected_clusters)))
    incomplete = ["spare_%03d lacks %s" % (index, " ".join(role for role in ROLES if role not in clusters[index]))
                  for index in sorted(found) if len(clusters[index]) != len(ROLES)]
    report.append("clusters: %d found, %d expected" % (len(found), expected_clusters))
    if missing:
        fail("%d of %d clusters missing" % (len(missing), expected_clusters), ["spare_%03d" % i for i in missing])
    if extra:
        fail("%d clusters beyond spare_%03d" % (len(extra), expected_clusters - 1), ["spare_%03d" % i for i in extra])
    if incomplete:
        fail("%d clusters incomplete" % len(incomplete), incomplete)
    if strays:
        fail("%d cells named spare_ that are no cluster role" % len(strays), strays)
    if wrong_master:
        fail("%d spares of the wrong master" % len(wrong_master), wrong_master)
    if not_fixed:
        fail("%d spares not FIXED" % len(not_fixed), not_fixed)

    # count and area by master, and the share of the standard cells
    kinds = collections.Counter(components[instance][0] for instance in spares)
    spare_area = sum(area(components[instance][0]) for instance in spares)
    standard = [instance for instance, (master, *_) in components.items()
                if masters[master]["class"].startswith("CORE") and not FILLER.match(master)]
    standard_area = sum(area(components[instance][0]) for instance in standard)
    share = 100.0 * spare_area / standard_area if standard_area else 0.0
    report.append("")
    report.append("spares by master: count, area um2")
    for master in sorted(kinds):
        report.append("  %-22s %5d %10.2f" % (master, kinds[master], kinds[master] * area(master)))
    report.append("  %-22s %5d %10.2f" % ("all", len(spares), spare_area))
    report.append("standard cells (LEF class CORE less sg13g2_fill_* and sg13g2_decap_*, with tie, antenna, "
                  "spare and revision cells, placed or not): %d cells, %.2f um2" % (len(standard), standard_area))
    report.append("spare share of the standard-cell area: %.3f%%" % share)
    if not standard_area:
        fail("no standard cell in the DEF")

    def drivers_of(net, pin=None):
        return [(other, other_pin) for other, other_pin in nets.get(net, [])
                if (other, other_pin) != pin and direction(other, other_pin).startswith("OUTPUT")]

    def named(pins):
        return " ".join("%s/%s" % pin for pin in pins) or "nothing"

    # used list: signal pins of spares, each once
    used = set()
    not_spare = []
    repeated = []
    for instance, pin in used_list:
        if instance not in spares or pin not in signal_pins(components[instance][0], ""):
            not_spare.append("%s/%s" % (instance, pin))
        elif (instance, pin) in used:
            repeated.append("%s/%s" % (instance, pin))
        used.add((instance, pin))
    used_cells = {instance for instance, _ in used if instance in spares}
    unused = [instance for instance in spares if instance not in used_cells]
    if args.used:
        report.append("")
        report.append("used list %s: %d pins, %d spare cells used, %d unused" % (
            args.used, len(used), len(used_cells), len(unused)))
        report.extend("  %s/%s on %s" % (instance, pin, net_of.get((instance, pin), "no net"))
                      for instance, pin in sorted(used))
    if not_spare:
        fail("%d pins in the used list are no signal pin of a spare" % len(not_spare), not_spare)
    if repeated:
        fail("%d pins listed twice in the used list" % len(repeated), repeated)

    # ties: every input of a spare held by a tie of its own cluster, close by, but the flop's clock, which is the
    # output of the cluster's clock gate. A listed pin must have left that state instead.
    floating = []
    foreign = []
    distant = []
    loaded_outputs = []
    tie_strays = []
    crowded = []
    clocks = []
    idle = []
    tie_distance = 0.0
    tie_loads = 0
    for instance, (index, role) in sorted(spares.items()):
        master = components[instance][0]
        if master in TIES:
            continue
        for pin in signal_pins(master, "INPUT"):
            listed = (instance, pin) in used
            net = net_of.get((instance, pin))
            if net is None:
                floating.append("%s/%s" % (instance, pin))
                continue
            drivers = drivers_of(net, (instance, pin))
            if role == "flop" and pin == "CLK":
                gate = clusters[index].get("clock_gate")
                on_gate = drivers == [(gate, "GCLK")]
                if listed and (on_gate or len(drivers) != 1):
                    idle.append("%s/CLK on %s driven by %s" % (instance, net, named(drivers)))
                elif not listed and not on_gate:
                    clocks.append("%s/CLK on %s is not driven by %s/GCLK alone" % (instance, net, gate))
                continue
            ties = [other for other, _ in drivers if other in spares and components[other][0] in TIES
                    and spares[other][0] == index]
            if listed:
                if ties or len(drivers) != 1:
                    idle.append("%s/%s on %s driven by %s" % (instance, pin, net, named(drivers)))
                continue
            if len(drivers) != 1 or len(ties) != 1:
                foreign.append("%s/%s on %s driven by %s" % (instance, pin, net, named(drivers)))
                continue
            (tie_x, tie_y), (x, y) = centre(ties[0]), centre(instance)
            distance = abs(tie_x - x) + abs(tie_y - y)
            tie_distance = max(tie_distance, distance)
            tie_loads += 1
            if distance > args.tie_distance:
                distant.append("%s/%s %.2f um from %s" % (instance, pin, distance, ties[0]))
    for instance, (index, role) in sorted(spares.items()):
        master = components[instance][0]
        for pin in signal_pins(master, "OUTPUT"):
            listed = (instance, pin) in used
            net = net_of.get((instance, pin))
            others = [other for other in nets.get(net, []) if other != (instance, pin)]
            if master == "sg13g2_tielo":
                beyond = [(other, other_pin) for other, other_pin in others
                          if other not in spares or spares[other][0] != index or components[other][0] in TIES
                          or not direction(other, other_pin).startswith("INPUT")]
                if listed:
                    if not beyond:
                        idle.append("%s/%s holds only inputs of its own cluster" % (instance, pin))
                    continue
                tie_strays.extend("%s/%s reaches %s/%s" % (instance, pin, other, other_pin)
                                  for other, other_pin in beyond)
                if len(others) > args.tie_fanout:
                    crowded.append("%s/%s holds %d pins" % (instance, pin, len(others)))
            elif role == "clock_gate":
                flop_clock = (clusters[index].get("flop"), "CLK")
                if listed:
                    if others in ([], [flop_clock]):
                        idle.append("%s/%s drives %s" % (instance, pin, named(others)))
                elif others != [flop_clock] and not (flop_clock in used and not others):
                    clocks.append("%s/%s drives %s" % (instance, pin, named(others)))
            elif listed:
                if not others:
                    idle.append("%s/%s has no load" % (instance, pin))
            elif others:
                loaded_outputs.append("%s/%s drives %s" % (instance, pin, named(others[:3])))
    report.append("")
    report.append("spare inputs held by a tie of their own cluster: %d, farthest %.2f um from its tie (limit %.0f)" %
                  (tie_loads, tie_distance, args.tie_distance))
    unlisted = " and not in the used list" if args.used else ""
    if floating:
        fail("%d spare inputs on no net" % len(floating), floating)
    if foreign:
        fail("%d spare inputs not held by exactly one tie of their own cluster%s" % (len(foreign), unlisted), foreign)
    if distant:
        fail("%d spare inputs farther than %.0f um from their tie" % (len(distant), args.tie_distance), distant)
    if loaded_outputs:
        fail("%d spare outputs with a load%s" % (len(loaded_outputs), unlisted), loaded_outputs)
    if tie_strays:
        fail("%d tie-low nets reach beyond the inputs of their own cluster%s" % (len(tie_strays), unlisted),
             tie_strays)
    if crowded:
        fail("%d tie-low cells above %d loads" % (len(crowded), args.tie_fanout), crowded)
    if clocks:
        fail("%d spare flop clocks not on their own clock gate alone%s" % (len(clocks), unlisted), clocks)
    if idle:
        fail("%d pins in the used list still in their base state or without exactly one driver" % len(idle), idle)

    # reach: the farthest placed cell from the nearest unused spare of each kind
    cells = [instance for instance in standard if instance not in spares and placed(instance)]
    unplaced = sorted(instance for instance in standard if not placed(instance))
    report.append("")
    report.append("reach over %d placed standard cells that are no spare%s (limit %.0f um):" % (
        len(cells), ", to the nearest unused spare" if args.used else "", args.reach))
    reach = {}
    if unplaced:
        fail("%d standard cells not placed, which the reach cannot be measured from" % len(unplaced), unplaced)
    if not cells:
        fail("no placed standard cell to measure the reach from")
    else:
        points = numpy.array([centre(instance) for instance in cells])
        for master in sorted(kinds):
            sites = numpy.array([centre(i) for i in unused if components[i][0] == master and placed(i)])
            if not len(sites):
                fail("no placed %sspare %s" % ("unused " if args.used else "", master))
                continue
            nearest = numpy.empty(len(points))
            for start in range(0, len(points), 4096):
                block = points[start:start + 4096]
                distances = numpy.abs(block[:, None, 0] - sites[None, :, 0]) + \
                    numpy.abs(block[:, None, 1] - sites[None, :, 1])
                nearest[start:start + 4096] = distances.min(axis=1)
            worst = int(nearest.argmax())
            reach[master] = (float(nearest[worst]), cells[worst])
            report.append("  %-22s %8.2f um at %s" % (master, nearest[worst], cells[worst]))
        beyond = ["%s %.2f um at %s" % (master, value, cell) for master, (value, cell) in sorted(reach.items())
                  if value > args.reach]
        if beyond:
            fail("%d kinds beyond the reach of %.0f um" % (len(beyond), args.reach), beyond)

    # revision tie pairs and their path to the REVISION read register
    read_flops = collections.defaultdict(list)
    for instance, (master, *_) in components.items():
        match = READ_FLOP.match(instance)
        if match and netlist.is_flop(master):
            read_flops[int(match.group(1))].append(instance)

    def combinational(instance):
        if instance not in components or instance in spares:
            return False
        master = components[instance][0]
        return masters[master]["class"] == "CORE" and not (netlist.is_flop(master) or netlist.is_latch(master)
                                                          or netlist.is_clock_gate(master))

    def path_to(net, target):
        """Combinational cells between a net and the D pin of target, or None beyond PATH_LEVELS of them."""
        frontier = [(net, [])]
        seen = {net}
        for _ in range(PATH_LEVELS + 1):
            following = []
            for current, cells_on_path in frontier:
                for instance, pin in nets[current]:
                    if instance == target and pin == "D":
                        return cells_on_path
                    if not combinational(instance) or not direction(instance, pin).startswith("INPUT"):
                        continue
                    for output in signal_pins(components[instance][0], "OUTPUT"):
                        after = net_of.get((instance, output))
                        if after and after not in seen:
                            seen.add(after)
                            following.append((after, cells_on_path + [instance]))
            frontier = [item for item in following if len(item[1]) <= PATH_LEVELS]
        return None

    report.append("")
    report.append("revision bits:")
    bits = []
    for bit in range(REVISION_BITS):
        pair = {side: "u_rev_bit%d_%s" % (bit, side) for side in ("lo", "hi")}
        absent = [instance for instance in pair.values() if instance not in components]
        if absent:
            fail("revision bit %d: %s missing" % (bit, " and ".join(absent)))
            bits.append("?")
            continue
        problems = []
        for side, master in (("lo", "sg13g2_tielo"), ("hi", "sg13g2_tiehi")):
            if components[pair[side]][0] != master:
                problems.append("%s is %s" % (pair[side], components[pair[side]][0]))
            if components[pair[side]][1] != "FIXED":
                problems.append("%s not FIXED" % pair[side])
        low, high = components[pair["lo"]], components[pair["hi"]]
        if not (placed(pair["lo"]) and placed(pair["hi"])):
            problems.append("pair not placed")
        elif low[3] != high[3]:
            problems.append("lo and hi in different rows (y %.2f and %.2f)" % (low[3] / dbu, high[3] / dbu))
        else:
            left, right = (low, high) if low[2] < high[2] else (high, low)
            if right[2] - left[2] != round(masters[left[0]]["size"][0] * dbu):
                problems.append("lo and hi do not abut (x %.2f and %.2f)" % (low[2] / dbu, high[2] / dbu))
        driving = []
        for side in ("lo", "hi"):
            outputs = signal_pins(components[pair[side]][0], "OUTPUT")
            net = net_of.get((pair[side], outputs[0])) if outputs else None
            if net and any(other != (pair[side], outputs[0]) for other in nets[net]):
                driving.append((side, net))
        if len(driving) != 1:
            problems.append("%s of the pair drive a load" % ("both" if driving else "neither"))
        targets = read_flops.get(bit, [])
        if len(targets) != 1:
            problems.append("%d reg_rdata[%d] flops found" % (len(targets), bit))
        path = None
        if len(driving) == 1 and len(targets) == 1:
            path = path_to(driving[0][1], targets[0])
            if path is None:
                problems.append("%s does not reach %s/D within %d combinational cells" %
                                (driving[0][1], targets[0], PATH_LEVELS))
        side = driving[0][0] if len(driving) == 1 else "?"
        bits.append({"lo": "0", "hi": "1"}.get(side, "?"))
        if path is not None:
            report.append("  bit %d: u_rev_bit%d_%s drives %s, %d cells to %s/D (%s)" % (
                bit, bit, side, driving[0][1], len(path), targets[0], " ".join(path)))
        if problems:
            fail("revision bit %d: %s" % (bit, "; ".join(problems)))
    revision = "".join(reversed(bits))
    report.append("metal revision, bits 3 to 0: %s" % revision)
    if args.revision is not None:
        report.append("expected revision: %s" % args.revision)
        if revision != args.revision:
            fail("metal revision %s read from the tie pairs, %s expected" % (revision, args.revision))

    # figure, report and verdict
    shown = " ".join("%s %.1f" % (master.replace("sg13g2_", ""), value) for master, (value, _) in sorted(reach.items()))
    worst = max(reach.items(), key=lambda item: item[1][0]) if reach else None
    usage = " (%d used, %d unused)" % (len(used_cells), len(unused)) if args.used else ""
    moved_clocks = sum(1 for instance, pin in used if pin == "CLK" and spares.get(instance, (0, ""))[1] == "flop")
    figure = "%d of %d clusters complete, %d cells%s, %.0f um2 (%.2f%% of %.0f um2 of standard cells), %d inputs " \
             "tied within %.1f um, flops on their clusters' clock gates%s, reach in um%s %s, worst %s at %s, " \
             "revision %s (bits 3 to 0, lo = 0%s) (%s)" % (
                 len(found) - len(incomplete), expected_clusters, len(spares), usage, spare_area, share,
                 standard_area, tie_loads, tie_distance, " but %d listed" % moved_clocks if moved_clocks else "",
                 " to unused spares" if args.used else "", shown or "none",
                 worst[0].replace("sg13g2_", "") if worst else "none", worst[1][1] if worst else "none",
                 revision, ", %s expected" % args.revision if args.revision is not None else "", args.source)
    path = os.path.join(args.work, "spares.rpt")
    with open(path, "w") as out:
        out.write("spare cells and revision ties of %s (%s)\n\n" % (args.def_file, args.source))
        out.write("\n".join(report) + "\n")
        out.write("\n%s\n" % ("%d failed" % len(failures) if failures else "every item holds"))
    for line in report:
        if not line.startswith("    - "):
            print(line)
    if failures:
        print("CHECK spares: FAIL %s; %s" % ("; ".join(failures), figure))
        pending.update(name, "spare cells: " + "; ".join(failures))
        return 1
    print("CHECK spares: PASS %s" % figure)
    pending.clear(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
