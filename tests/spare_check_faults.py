#!/usr/bin/env python3
"""Broken copies of a DEF, each of which the spare cell check must fail for its own reason, and a copy with a
used spare pin that passes once the pin is listed."""
import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "spare_check.py")
PIN = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")
PINS_END = re.compile(r"\s[+;]")
SPARE_INDEX = re.compile(r"\s-\s+spare_(\d+)_tielo_0\s")
READ_FLOP = re.compile(r"u_core\.u_host_regs\.reg_rdata\\?\[0\\?\]\S*")
REVISION = re.compile(r"^metal revision, bits 3 to 0: (\S+)$", re.M)


def net_of(source, cell, pin):
    """The net that holds a pin, the cell given as a pattern."""
    in_nets = False
    statement = []
    for line in open(source):
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        pins = text[:PINS_END.search(text).start()] if PINS_END.search(text) else text
        if any(cell.fullmatch(found) and found_pin == pin for found, found_pin in PIN.findall(pins)):
            return text.split()[1]
    raise LookupError("%s: no net holds %s/%s" % (source, cell.pattern, pin))


def broken_copy(source, target, drop_cell=lambda name: False, drop_pin=lambda cell, pin: False, move=None):
    """Copy a DEF without some components, with some pins taken off their nets and with some pins moved to
    another net (move maps (cell, pin) to that net). A net left without a pin goes too, and the section counts
    follow."""
    move = move or {}
    out = []
    heads = {}
    kept = {"COMPONENTS": 0, "NETS": 0}
    removed = {"cells": 0, "pins": 0, "moved": 0}
    added = 0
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
            moved = len([pin for pin in PIN.findall(pins) if pin in move])
            pins = PIN.sub(lambda m: "" if drop_cell(m.group(1)) or drop_pin(m.group(1), m.group(2)) or
                           (m.group(1), m.group(2)) in move else m.group(0), pins)
            after = len(PIN.findall(pins))
            arriving = [pin for pin, net in move.items() if net == name]
            if after != before or arriving:
                removed["pins"] += before - after - moved
                removed["moved"] += moved
                added += len(arriving)
                if after == 0 and not arriving:
                    continue
                at = pins.index(name) + len(name)
                text = pins[:at] + "".join(" ( %s %s )" % pin for pin in arriving) + pins[at:] + rest
        kept[section] += 1
        out.append(text)
    if not any(removed.values()):
        raise LookupError("%s: nothing to remove" % target)
    if removed["moved"] != len(move) or added != len(move):
        raise LookupError("%s: %d of %d pins taken off their nets and %d put on their new ones" %
                          (target, removed["moved"], len(move), added))
    for section, index in heads.items():
        out[index] = "%s %d ;\n" % (section, kept[section])
    with open(target, "w") as file:
        file.writelines(out)
    return removed


def run_check(def_file, clusters, work, source, used=None, revision=None):
    """Run the check, with a used list of the given pins (a comment alone when empty) if used is not None."""
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ, PENDING_FILE=os.path.join(work, "pending"))
    command = [sys.executable, CHECK, "--def", def_file, "--clusters", clusters, "--work", work, "--source", source]
    if used is not None:
        used_file = os.path.join(work, "used_spares.txt")
        with open(used_file, "w") as out:
            out.write("# used spare pins, one INSTANCE/PIN a line\n")
            out.write("".join("%s/%s\n" % pin for pin in used))
        command += ["--used", used_file]
    if revision is not None:
        command += ["--revision", revision]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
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
        design_net = net_of(args.def_file, READ_FLOP, "D")
        design_clock = net_of(args.def_file, READ_FLOP, "CLK")
    except (OSError, LookupError) as error:
        print("spare faults: FAIL %s" % error)
        return 1
    if not indices:
        print("spare faults: FAIL no spare cluster in %s" % args.def_file)
        return 1
    middle = indices[len(indices) // 2]
    first = indices[0]

    status, verdict, good_text = run_check(args.def_file, args.clusters, os.path.join(args.work, "good"), "good copy")
    print("good copy: %s" % (verdict or "no verdict (exit %d)" % status))
    ok = verdict is not None
    revision = REVISION.search(good_text)
    if not revision or not re.fullmatch(r"[01]{4}", revision.group(1)):
        print("spare faults: FAIL no metal revision read from the good copy")
        return 1
    wrong = revision.group(1)[:3] + "10"[int(revision.group(1)[3])]

    # each entry: name, what, DEF edit (None for the good copy), check options, text the report must hold,
    # and whether the check must pass (the used pin that is listed). Entries with the same edit share its copy.
    nand_input = ("spare_%03d_nand2_0" % first, "A")
    idle_input = ("spare_%03d_inv_0" % first, "A")
    flop_clock = ("spare_%03d_flop" % first, "CLK")
    moved = {"move": {nand_input: design_net}}
    faults = [
        ("cluster_removed", "every cell of spare_%03d" % middle,
         {"drop_cell": lambda name: name.startswith("spare_%03d_" % middle)}, {},
         "clusters missing: spare_%03d" % middle, False),
        ("input_floating", "spare_%03d_nand2_1/B off its tie net" % first,
         {"drop_pin": lambda cell, pin: cell == "spare_%03d_nand2_1" % first and pin == "B"}, {},
         "    - spare_%03d_nand2_1/B\n" % first, False),
        ("revision_cell_missing", "u_rev_bit2_hi",
         {"drop_cell": lambda name: name == "u_rev_bit2_hi"}, {},
         "revision bit 2: u_rev_bit2_hi missing", False),
        ("used_pin_unlisted", "%s/%s moved to %s, empty used list" % (nand_input + (design_net,)),
         moved, {"used": []},
         "    - %s/%s on %s driven by" % (nand_input + (design_net,)), False),
        ("used_pin_listed", "%s/%s moved to %s and listed" % (nand_input + (design_net,)),
         moved, {"used": [nand_input]},
         "(1 used, ", True),
        ("flop_clock_unlisted", "%s/%s moved to %s, empty used list" % (flop_clock + (design_clock,)),
         {"move": {flop_clock: design_clock}}, {"used": []},
         "    - %s/%s on %s is not driven by" % (flop_clock + (design_clock,)), False),
        ("listed_pin_idle", "%s/%s listed but still on its tie" % idle_input, None, {"used": [idle_input]},
         "    - %s/%s on " % idle_input, False),
        ("listed_pin_no_spare", "u_rev_bit0_lo/L_LO listed", None, {"used": [("u_rev_bit0_lo", "L_LO")]},
         "    - u_rev_bit0_lo/L_LO\n", False),
        ("wrong_revision", "--revision %s" % wrong, None, {"revision": wrong},
         "metal revision %s read from the tie pairs, %s expected" % (revision.group(1), wrong), False),
    ]

    copies = {}
    last_use = {id(fault[2]): position for position, fault in enumerate(faults)}
    for position, (name, what, edit, options, reason, passes) in enumerate(faults):
        target = args.def_file
        removed = {"cells": 0, "pins": 0, "moved": 0}
        if edit is not None:
            if id(edit) not in copies:
                target = os.path.join(args.work, name + ".def")
                try:
                    copies[id(edit)] = (target, broken_copy(args.def_file, target, **edit))
                except (OSError, LookupError) as error:
                    print("%s: FAIL no broken copy: %s" % (name, error))
                    ok = False
                    continue
            target, removed = copies[id(edit)]
        status, verdict, text = run_check(target, args.clusters, os.path.join(args.work, name), name, **options)
        if edit is not None and not args.keep and last_use[id(edit)] == position:
            os.remove(target)
        expected = "CHECK spares: PASS" if passes else "CHECK spares: FAIL"
        seen = verdict is not None and verdict.startswith(expected) and (status == 0) == passes
        named = reason in text and reason not in good_text
        print("%s (%s; %d cells, %d pins removed, %d moved): %s" % (
            name, what, removed["cells"], removed["pins"], removed["moved"],
            verdict or "no verdict (exit %d)" % status))
        if not (seen and named):
            print("%s: the check %s" % (name, ("did not pass" if passes else "passed") if not seen else
                                        "did not name '%s'" % reason.strip()))
            ok = False
    print("spare faults: %s" % ("every broken copy failed for its own reason and the listed used pin passed"
                                if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
