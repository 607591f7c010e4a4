#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import pending

MACROS = 9


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--source", required=True, help="what the netlist is, for the figure")
    parser.add_argument("--work", required=True)
    parser.add_argument("--period-ns", type=float, default=8.68, help="clk period of the bench")
    args = parser.parse_args()

    name = "own_bist_netlist"
    runs = {}
    try:
        os.makedirs(args.work, exist_ok=True)
        log = os.path.join(args.work, "sim.log")
        with open(log, "w") as out:
            status = subprocess.run(["tools/gate_sim.sh", "bist_tb", args.netlist, os.path.join(args.work, "sim"),
                                     "tb/spi_master.sv", "sim/bist_tb.sv", "+period_ns=%s" % args.period_ns],
                                    stdout=out, stderr=subprocess.STDOUT, timeout=1200).returncode
        bench = re.search(r"^bench clk ([\d.]+) ns", open(log).read(), re.M)
        if not bench or abs(float(bench.group(1)) - args.period_ns) >= 1e-3:
            raise RuntimeError("the bench ran clk at %s ns, not %s ns, see %s" % (
                bench.group(1) if bench else "no stated period", args.period_ns, log))
        for line in open(log):
            match = re.match(r"BIST run (\d+): BIST_RESULT (\w+), STATUS (\w+), expected (\w+)", line)
            if match:
                runs[int(match.group(1))] = (match.group(2), match.group(3), int(match.group(4), 16))
        if status != 0 or sorted(runs) != list(range(MACROS + 1)):
            raise RuntimeError("simulation ended with exit %d after %d of %d runs, see %s" %
                               (status, len(runs), MACROS + 1, log))
    except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
        print("CHECK bist_netlist: FAIL did not run: %s" % error)
        pending.update(name, "memory BIST on the netlist did not run: %s" % error)
        return 1

    def value(text):
        return int(text, 16) if re.fullmatch(r"[0-9a-fA-F]+", text) else None

    problems = []
    for macro, (result, status, expected) in sorted(runs.items()):
        passed = value(status) is not None and (value(status) >> 3) & 1 == 1
        if value(result) != expected or passed != (macro == 0):
            what = "clean run" if macro == 0 else "fault in macro %d" % macro
            problems.append("%s gave BIST_RESULT %s and STATUS %s" % (what, result, status))
        print("run %d: BIST_RESULT %s (expected %03x), STATUS %s" % (macro, result, expected, status))
    seen = sum(1 for macro in range(1, MACROS + 1)
               if value(runs[macro][0]) == runs[macro][2])
    clean = value(runs[0][0]) == 0 and not any("clean" in p for p in problems)
    figure = "clean run %s, %d of %d injected faults seen on their own macro only (%s)" % (
        "all nine macros pass" if clean else "FAILED (%s)" % runs[0][0], seen, MACROS, args.source)
    ok = not problems
    print("CHECK bist_netlist: %s %s" % ("PASS" if ok else "FAIL", figure))
    for problem in problems:
        print("  " + problem)
    if ok:
        pending.clear(name)
        return 0
    pending.update(name, "memory BIST on the netlist: " + figure)
    return 1


if __name__ == "__main__":
    sys.exit(main())
