#!/usr/bin/env python3
"""Compare die, core rows, pad ring and macro placement of two DEF files; exit 1 on any difference."""
import argparse
import glob
import os
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def lef_classes(paths):
    classes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 2 and words[0] == "CLASS" and name:
                classes[name] = words[1]
    return classes


def read_def(path, classes):
    design = {"die": None, "rows": [], "fixed": {}}
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            design["die"] = " ".join(words[1:])
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[9])))
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[:2] == ["END", "COMPONENTS"]:
            section = None
        elif section == "components":
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                if classes.get(master) in ("PAD", "BLOCK") or master.startswith("bondpad_"):
                    design["fixed"][name] = (master, int(x), int(y), orient)
    if design["die"] is None or not design["rows"] or not design["fixed"]:
        raise ValueError("%s: no die area, rows or pads and macros" % path)
    return design


def core(rows):
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[3] * 480 for r in rows), max(r[1] for r in rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "*.lef"))
    lefs += glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "*.lef"))
    classes = lef_classes(lefs)
    try:
        reference = read_def(args.reference, classes)
        design = read_def(args.design, classes)
    except (OSError, ValueError) as error:
        print("CHECK outline: FAIL %s" % error)
        return 1

    failures = []
    if reference["die"] != design["die"]:
        failures.append("die %s against %s" % (design["die"], reference["die"]))
    if core(reference["rows"]) != core(design["rows"]):
        failures.append("core rows %s against %s" % (core(design["rows"]), core(reference["rows"])))
    if sorted(reference["rows"]) != sorted(design["rows"]):
        failures.append("%d rows against %d, or rows cut elsewhere" % (len(design["rows"]), len(reference["rows"])))
    for name in sorted(set(reference["fixed"]) | set(design["fixed"])):
        if reference["fixed"].get(name) != design["fixed"].get(name):
            failures.append("%s: %s against %s" % (name, design["fixed"].get(name), reference["fixed"].get(name)))
    pads = sum(1 for master, _, _, _ in reference["fixed"].values() if classes.get(master) != "BLOCK")
    macros = len(reference["fixed"]) - pads
    if failures:
        print("CHECK outline: FAIL %d differences, first: %s" % (len(failures), "; ".join(failures[:5])))
        return 1
    print("CHECK outline: PASS die %s, %d rows from %s to %s, %d pad ring cells and %d macros in the same places"
          % (design["die"], len(design["rows"]), core(design["rows"])[:2], core(design["rows"])[2:], pads, macros))
    return 0


if __name__ == "__main__":
    sys.exit(main())
