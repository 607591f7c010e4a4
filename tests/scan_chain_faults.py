#!/usr/bin/env python3
"""Broken copies of a netlist, each of which the scan chain trace must fail for its own reason, and copies that it
must pass: a used spare flop in the unscanned list, and an unused spare flop under another name."""
import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "scan_chains.py")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
SPARE_FLOP = re.compile(r"^\s*sg13g2_\w+\s+(spare_(\d+)_flop)\s*\(", re.M)
READ_FLOP = "u_core.u_host_regs.reg_rdata[0]$_DFF_PN0_"


def statement(text, instance):
    """Start and end of the statement of an instance, its name plain or escaped."""
    for form in (re.escape(instance), re.escape("\\" + instance) + r"\s"):
        match = re.search(r"^\s*\w+\s+" + form + r"\s*\(", text, re.M)
        if match:
            return match.start(), text.index(";", match.end()) + 1
    raise LookupError("no instance %s" % instance)


def connection(text, instance, pin):
    start, end = statement(text, instance)
    for found in CONNECTION.finditer(text, start, end):
        if found.group(1) == pin and found.group(2):
            return found.group(2)
    raise LookupError("%s/%s is not connected" % (instance, pin))


def connect(text, instance, pin, net):
    """Put a pin of an instance on another net, given as written in the netlist."""
    start, end = statement(text, instance)
    body, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, lambda m: ".%s(%s)" % (pin, net),
                          text[start:end])
    if count != 1:
        raise LookupError("%s/%s connected %d times" % (instance, pin, count))
    return text[:start] + body + text[end:]


def rename(text, instance, name):
    start, end = statement(text, instance)
    body = re.sub(r"(\w+\s+)%s(\s*\()" % re.escape(instance), lambda m: m.group(1) + name + m.group(2),
                  text[start:end], count=1)
    return text[:start] + body + text[end:]


def run_check(netlist_file, work, unscanned):
    os.makedirs(work, exist_ok=True)
    command = [sys.executable, CHECK, "--netlist", netlist_file, "--out", os.path.join(work, "chains.txt")]
    if unscanned is not None:
        unscanned_file = os.path.join(work, "unscanned_flops.txt")
        with open(unscanned_file, "w") as out:
            out.write("# flops that may stay off the chains, one 'INSTANCE reason' a line\n")
            out.write("".join("%s %s\n" % entry for entry in unscanned))
        command += ["--unscanned", unscanned_file]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--keep", action="store_true", help="keep the broken copies")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        text = open(args.netlist).read()
        spares = sorted((int(index), name) for name, index in SPARE_FLOP.findall(text))
        if len(spares) < 3:
            raise LookupError("%d spare flops in %s" % (len(spares), args.netlist))
        first, middle, last = spares[0][1], spares[len(spares) // 2][1], spares[-1][1]
        design_net = connection(text, READ_FLOP, "D")
        gate = connection(text, middle, "CLK").strip()
        gate_driver = re.search(r"^\s*sg13g2_s?lgcp\w*\s+(\S+)\s*\([^;]*\.GCLK\(%s\)" % re.escape(gate), text, re.M)
        if not gate_driver:
            raise LookupError("no clock gate drives %s/CLK" % middle)
        edits = {
            "flop_used": lambda: connect(text, first, "D", design_net),
            "gate_used": lambda: connect(text, gate_driver.group(1), "GATE", design_net),
            "spare_renamed": lambda: rename(text, last, "idle_flop"),
        }
    except (OSError, LookupError) as error:
        print("scan chain faults: FAIL %s" % error)
        return 1

    status, good_text = run_check(args.netlist, os.path.join(args.work, "good"), None)
    print("good copy: exit %d, %s" % (status, good_text.strip().splitlines()[-1] if good_text.strip() else "no output"))
    ok = status == 0

    # each entry: name, what, netlist edit (None for the good copy), unscanned list (None for no option),
    # text the output must hold, and whether the trace must pass
    faults = [
        ("flop_used", "%s/D moved to %s, no unscanned list" % (first, design_net.strip()), "flop_used", None,
         "%s (%s/D not held by a tie cell)" % (first, first), False),
        ("flop_used_empty_list", "the same with an empty unscanned list", "flop_used", [],
         "%s (%s/D not held by a tie cell)" % (first, first), False),
        ("flop_used_listed", "the same with %s in the unscanned list" % first, "flop_used",
         [(first, "used by the metal change, off the chains")], "off the chains as listed: %s" % first, True),
        ("gate_used", "%s/GATE moved to %s" % (gate_driver.group(1), design_net.strip()), "gate_used", [],
         "%s (%s/GATE not held by a tie cell)" % (middle, gate_driver.group(1)), False),
        ("entry_on_chain", "%s in the unscanned list" % READ_FLOP, None, [(READ_FLOP, "on a chain")],
         "%s is on a chain" % READ_FLOP, False),
        ("spare_renamed", "%s renamed idle_flop" % last, "spare_renamed", [],
         "%d unused spare flops and 0 listed flops" % len(spares), True),
    ]
    copies = {}
    for name, what, edit, unscanned, reason, passes in faults:
        target = args.netlist
        if edit is not None:
            target = os.path.join(args.work, edit + ".v")
            if edit not in copies:
                try:
                    changed = edits[edit]()
                except LookupError as error:
                    print("%s: FAIL no broken copy: %s" % (name, error))
                    ok = False
                    continue
                with open(target, "w") as out:
                    out.write(changed)
                copies[edit] = target
        status, output = run_check(target, os.path.join(args.work, name), unscanned)
        verdict = output.strip().splitlines()[-1] if output.strip() else "no output"
        seen = (status == 0) == passes and (passes or verdict.startswith("scan chains: FAIL"))
        named = reason in output and (passes or reason not in good_text)
        print("%s (%s): exit %d, %s" % (name, what, status, verdict))
        if not (seen and named):
            print("%s: the trace %s" % (name, ("failed" if passes else "passed") if not seen else
                                        "did not print '%s'" % reason))
            ok = False
    if not args.keep:
        for target in copies.values():
            os.remove(target)
    print("scan chain faults: %s" % ("every broken copy failed for its own reason and both others passed"
                                     if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
