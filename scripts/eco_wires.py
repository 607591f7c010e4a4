#!/usr/bin/env python3
"""Wire length and vias by layer of some nets in two DEFs, the base and a change of it."""
import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_nets(path, names):
    """Routed wiring of the named nets: {net: (length by layer in um, vias by name)}."""
    wanted = set(names)
    found = {}
    units = None
    with open(path) as text:
        section = False
        statement = []
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[:1] == ["NETS"]:
                section = True
                continue
            if not section:
                continue
            if words[:2] == ["END", "NETS"]:
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            name = body.split()[1].replace("\\", "")
            if name in wanted:
                found[name] = wiring(body, units)
    missing = sorted(wanted - set(found))
    if missing:
        raise ValueError("%s has no net %s" % (path, ", ".join(missing)))
    return found


def wiring(body, units):
    lengths = collections.Counter()
    vias = collections.Counter()
    for part in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
        words = part.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        previous = None
        for x, y in POINT.findall(part):
            x = previous[0] if x == "*" else float(x)
            y = previous[1] if y == "*" else float(y)
            previous = (x, y)
            points.append(previous)
        for start, end in zip(points, points[1:]):
            lengths[layer] += (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
        after = part[part.rfind(")") + 1:].split() if ")" in part else []
        for word in after:
            if word.startswith("Via") or word.startswith("TopVia") or word.startswith("via"):
                vias[word] += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()
    try:
        before = read_nets(args.base, args.nets)
        after = read_nets(args.changed, args.nets)
    except (OSError, ValueError) as error:
        print("eco_wires: FAIL %s" % error)
        return 1
    total = {"base": collections.Counter(), "changed": collections.Counter()}
    for net in args.nets:
        for label, nets in (("base", before), ("changed", after)):
            lengths, vias = nets[net]
            total[label].update(lengths)
            total[label].update(vias)
            shown = ", ".join("%s %.2f um" % (layer, value) for layer, value in sorted(lengths.items()))
            shown += "".join(", %s x%d" % (via, count) for via, count in sorted(vias.items()))
            print("%-10s %-8s %s" % (net, label, shown or "no wire"))
    for label in ("base", "changed"):
        shown = ", ".join("%s %s" % (key, ("%.2f um" % value) if isinstance(value, float) else "x%d" % value)
                          for key, value in sorted(total[label].items()))
        print("%-10s %-8s %s" % ("all", label, shown))
    return 0


if __name__ == "__main__":
    sys.exit(main())
