#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import pending

RUNS = ("idle", "workload")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, help="the activity probe built on the netlist")
    parser.add_argument("--source", required=True, help="what the netlist is, for the figure")
    parser.add_argument("--work", required=True)
    parser.add_argument("--period-ns", type=float, default=8.68, help="clk period of the bench")
    args = parser.parse_args()

    name = "own_sram_idle_select"
    figures = []
    ok = True
    try:
        os.makedirs(args.work, exist_ok=True)
        processes = []
        for run in RUNS:
            log = os.path.join(args.work, run + ".log")
            command = [args.binary, "+test=" + run, "+period_ns=%s" % args.period_ns, "+verilator+rand+reset+2"]
            processes.append((run, log, subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT)))
        for run, log, process in processes:
            process.wait(timeout=1800)
            text = open(log).read()
            cycles = re.search(r"PROBE idle_cycles (\d+)", text)
            bench = re.search(r"^grodno_tb \w+: clk ([\d.]+) ns", text, re.M)
            period_ok = bool(bench) and abs(float(bench.group(1)) - args.period_ns) < 1e-3
            macros = re.findall(r"MACRO (\S+)\.probe idle_selects (\d+) unknown (\d+)", text)
            for instance, count, _ in macros:
                if int(count):
                    print("%s: %s selected in %s idle cycles" % (run, instance.split(".")[-2], count))
            selects = sum(int(m[1]) + int(m[2]) for m in macros)
            if not period_ok:
                ok = False
                figures.append("%s run clocked at %s ns, not %s ns (see %s)" % (
                    run, bench.group(1) if bench else "no stated period", args.period_ns, log))
            elif process.returncode != 0 or "BENCH PASS" not in text or not cycles or len(macros) != 9:
                ok = False
                figures.append("%s run did not pass (exit %d, %d selects counted before its end, see %s)" %
                               (run, process.returncode, selects, log))
            elif int(cycles.group(1)) == 0:
                ok = False
                figures.append("%s run has no idle cycles" % run)
            else:
                ok = ok and selects == 0
                figures.append("%d selects in %s idle cycles of the %s run" % (selects, cycles.group(1), run))
    except (OSError, subprocess.TimeoutExpired) as error:
        print("CHECK sram_idle_select: FAIL did not run: %s" % error)
        pending.update(name, "SRAM selects in idle cycles did not run: %s" % error)
        return 1

    figure = "%s (%s, no host read pending)" % ("; ".join(figures), args.source)
    print("CHECK sram_idle_select: %s %s" % ("PASS" if ok else "FAIL", figure))
    if ok:
        pending.clear(name)
        return 0
    pending.update(name, "SRAM chip selects in idle cycles: " + figure)
    return 1


if __name__ == "__main__":
    sys.exit(main())
