#!/usr/bin/env python3
"""Broken copies of a DEF, each of which the spare cell check must fail for its own reason."""
import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "spare_check.py")
PIN = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")
PINS_END = re.compile(r"\s[+;]")
SPARE_INDEX = re.compile(r"\s-\s+spare_(\d+)_tielo_0\s")


def broken_copy(source, target, drop_cell=lambda name: False, drop_pin=lambda cell, pin: False):
    """Copy a DEF without some components and with some pins taken off their nets. A net left without a pin
    goes too, and the section counts follow."""
    out = []
    heads = {}
    kept = {"COMPONENTS": 0, "NETS": 0}
    removed = {"cells": 0, "pins": 0}
    section = None
    statement = []
    for line in open(source):
        if section is None:
            words = line.split()
            if words[:1] and words[0] in kept and len(words) == 3:
                section = words[0]
                heads[section] = len(out)
            out.append(line)
            continue
        if line.startswith("END " + section):
            out.append(line)
            section = None
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        name = text.split()[1]
        if section == "COMPONENTS":
            if drop_cell(name):
                removed["cells"] += 1
                continue
        else:
            end = PINS_END.search(text, text.index(name) + len(name))
            pins, rest = text[:end.start()], text[end.start():]
            before = len(PIN.findall(pins))
            pins = PIN.sub(lambda m: "" if drop_cell(m.group(1)) or drop_pin(m.group(1), m.group(2)) else m.group(0),
                           pins)
            after = len(PIN.findall(pins))
            if after != before:
                removed["pins"] += before - after
                if after == 0:
                    continue
                text = pins + rest
        kept[section] += 1
        out.append(text)
    if not any(removed.values()):
        raise LookupError("%s: nothing to remove" % target)
    for section, index in heads.items():
        out[index] = "%s %d ;\n" % (section, kept[section])
    with open(target, "w") as file:
        file.writelines(out)
    return removed


def run_check(def_file, clusters, work, source):
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ, PENDING_FILE=os.path.join(work, "pending"))
    result = subprocess.run([sys.executable, CHECK, "--def", def_file, "--clusters", clusters, "--work", work,
                             "--source", source], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=environment, timeout=1800)
    verdict = next((line for line in result.stdout.splitlines() if line.startswith("CHECK spares: ")), None)
    report_file = os.path.join(work, "spares.rpt")
    report = open(report_file).read() if os.path.exists(report_file) else ""
    return result.returncode, verdict, result.stdout + report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--keep", action="store_true", help="keep the broken copies")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        indices = sorted(int(index) for index in SPARE_INDEX.findall(open(args.def_file).read()))
    except OSError as error:
        print("spare faults: FAIL %s" % error)
        return 1
    if not indices:
        print("spare faults: FAIL no spare cluster in %s" % args.def_file)
        return 1
    middle = indices[len(indices) // 2]
    first = indices[0]
    faults = [
        ("cluster_removed", "every cell of spare_%03d" % middle,
         {"drop_cell": lambda name: name.startswith("spare_%03d_" % middle)},
         "clusters missing: spare_%03d" % middle),
        ("input_floating", "spare_%03d_nand2_1/B off its tie net" % first,
         {"drop_pin": lambda cell, pin: cell == "spare_%03d_nand2_1" % first and pin == "B"},
         "    - spare_%03d_nand2_1/B\n" % first),
        ("revision_cell_missing", "u_rev_bit2_hi",
         {"drop_cell": lambda name: name == "u_rev_bit2_hi"},
         "revision bit 2: u_rev_bit2_hi missing"),
    ]

    status, verdict, good_text = run_check(args.def_file, args.clusters, os.path.join(args.work, "good"), "good copy")
    print("good copy: %s" % (verdict or "no verdict (exit %d)" % status))
    ok = verdict is not None
    for name, what, edit, reason in faults:
        target = os.path.join(args.work, name + ".def")
        try:
            removed = broken_copy(args.def_file, target, **edit)
        except (OSError, LookupError) as error:
            print("%s: FAIL no broken copy: %s" % (name, error))
            ok = False
            continue
        status, verdict, text = run_check(target, args.clusters, os.path.join(args.work, name), name)
        if not args.keep:
            os.remove(target)
        seen = verdict is not None and verdict.startswith("CHECK spares: FAIL") and status != 0
        named = reason in text and reason not in good_text
        print("%s (%s, %d cells and %d pins removed): %s" % (name, what, removed["cells"], removed["pins"],
                                                            verdict or "no verdict (exit %d)" % status))
        if not (seen and named):
            print("%s: the check %s" % (name, "passed" if not seen else "failed without naming '%s'" % reason.strip()))
            ok = False
    print("spare faults: %s" % ("every broken copy failed for its own reason" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
