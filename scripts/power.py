#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import netlist
import pending

WORKLOADS = ("workload", "partial", "idle")
SRAM_LIB = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%s_typ_1p20V_25C.lib"
STATES = [(men, wen, ren) for men in (0, 1) for wen in (0, 1) for ren in (0, 1)]


def clock_energies(master):
    """Energy in pJ of one A_CLK edge of a macro for each state of A_MEN, A_WEN and A_REN, and its leakage in mW."""
    text = open(os.path.expandvars(SRAM_LIB % master)).read()
    start = text.index("pin(A_CLK)")
    end = re.compile(r"\n\s*(pin|bus)\s*\(").search(text, start + 10).start()
    block = text[start:end]
    energies = [0.0] * 8
    groups = re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(\s*([-\d.eE]+)\s*\)'
                        r'\s*;?\s*\}\s*fall_power\("scalar"\)\s*\{\s*values\s*\(\s*([-\d.eE]+)\s*\)', block)
    if not groups:
        raise ValueError("no internal power on A_CLK of %s" % master)
    for condition, rise, fall in groups:
        expression = condition.replace("!", " not ").replace("&", " and ").replace("|", " or ")
        for index, (men, wen, ren) in enumerate(STATES):
            if eval(expression, {}, {"A_MEN": men, "A_WEN": wen, "A_REN": ren}):
                energies[index] += float(rise) + float(fall)
    leakage = float(re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", text, re.M).group(1)) * 1e-6
    return energies, leakage


def pin_saif(path, design, out_path, window_ps):
    """A SAIF of the design's pins, one INSTANCE a cell, from the activity of the netlist's nets.

    The simulator traces the nets of the netlist module alone, because tracing every cell's ports is far
    slower, and the power report annotates pins, so each net's figures are given to the pins on it. The
    time before the window, which the simulator counts as low, is taken off T0. Names go unescaped, as the
    power report finds the instances of a flat netlist only that way."""
    entry = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)")
    nets = {}
    inside = False
    for line in open(path):
        stripped = line.strip()
        if not inside:
            inside = stripped == "(INSTANCE dut"
            continue
        if stripped.startswith("(INSTANCE"):
            break
        match = entry.match(line)
        if match:
            t1, tz, tx, tc = (int(match.group(k)) for k in (3, 4, 5, 7))
            t1 = min(t1, window_ps)
            nets[match.group(1).replace("\\", "")] = (max(0, window_ps - t1 - tz - tx), t1, tz, tx, tc)
    if not nets:
        raise RuntimeError("no nets of the design in %s" % path)

    def figures(values):
        return "(T0 %d) (T1 %d) (TZ %d) (TX %d) (TB 0) (TC %d)" % values

    with open(out_path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                  "(TIMESCALE 1 ps)\n(DURATION %d)\n(INSTANCE dut\n (NET\n" % window_ps)
        for name, values in nets.items():
            if "." not in name:
                out.write("  (%s %s)\n" % (name, figures(values)))
        out.write(" )\n")
        for cell, (master, connections) in design.cells.items():
            lines = []
            for pin, net in connections.items():
                if net in nets:
                    lines.append("   (%s %s)\n" % (pin, figures(nets[net])))
            if lines:
                out.write(" (INSTANCE %s\n  (NET\n%s  )\n )\n" % (cell, "".join(lines)))
        out.write(")\n)\n")


def simulate(args, workload):
    work = os.path.join(args.work, workload)
    os.makedirs(work, exist_ok=True)
    raw = os.path.join(work, "raw.saif")
    log = os.path.join(work, "sim.log")
    settle = args.settle_us[WORKLOADS.index(workload)]
    for stale in (raw, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = [args.binary, "+test=" + workload, "+period_ns=8.68", "+verilator+rand+reset+2",
               "+saif=" + raw, "+settle_ns=%d" % (settle * 1000), "+window_ns=%d" % (args.window_us * 1000)]
    return subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT), work


def read_sim(work):
    text = open(os.path.join(work, "sim.log")).read()
    window = re.search(r"PROBE window ([\d.]+) ns to ([\d.]+) ns, video playing (\d+), (\d+) bench errors", text)
    if not window or "PROBE FAIL" in text or window.group(3) != "1" or window.group(4) != "0":
        raise RuntimeError("no clean activity window in %s" % os.path.join(work, "sim.log"))
    start, end = float(window.group(1)), float(window.group(2))
    macros = {}
    for match in re.finditer(r"MACRO (\S+)\.probe (\S+) window ((?:\d+ ?){8})", text):
        macros[match.group(1)] = (match.group(2), [int(value) for value in match.group(3).split()])
    if len(macros) != 9:
        raise RuntimeError("%d macros counted in %s" % (len(macros), work))
    return start, end, macros


def report_power(args, work, saif):
    log = os.path.join(work, "power.log")
    environment = dict(os.environ, CHECK_DEF=args.def_file, CHECK_SAIF=saif, CHECK_SPEF=args.spef or "",
                       CHECK_SCOPE="dut")
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", "scripts/power.tcl"],
                                stdout=out, stderr=subprocess.STDOUT, env=environment, timeout=1200).returncode
    text = open(log).read()
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(r"^%s\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)" % group, text, re.M)
        if not match:
            raise RuntimeError("no %s row in the power report, see %s" % (group, log))
        groups[group] = float(match.group(4)) * 1e3
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if status != 0 or not annotated or not unannotated:
        raise RuntimeError("power report ended with exit %d or without annotation figures, see %s" % (status, log))
    share = 100.0 * int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
    return groups, share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, help="the activity probe built on the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--source", required=True, help="what the netlist is, for the figure")
    parser.add_argument("--work", required=True)
    parser.add_argument("--settle-us", type=int, nargs=3, default=[1500, 300, 300],
                        help="time from the video's start to the window, for workload, partial and idle")
    parser.add_argument("--window-us", type=int, default=300)
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--partial-limit", type=float, default=40.0)
    args = parser.parse_args()

    results = {}
    try:
        design = netlist.Netlist(args.netlist)
        runs = [simulate(args, workload) for workload in WORKLOADS]
        for process, _ in runs:
            if process.wait(timeout=1800) != 0:
                raise RuntimeError("activity run ended with exit %d" % process.returncode)
        for workload, (_, work) in zip(WORKLOADS, runs):
            start, end, macros = read_sim(work)
            window_ps = int(round((end - start) * 1000))
            saif = os.path.join(work, "pins.saif")
            pin_saif(os.path.join(work, "raw.saif"), design, saif, window_ps)
            groups, share = report_power(args, work, saif)
            if share < 95.0:
                raise RuntimeError("only %.1f%% of the pins of the %s run have activity" % (share, workload))
            sram = 0.0
            for master, counts in macros.values():
                energies, leakage = clock_energies(master)
                sram += sum(c * e for c, e in zip(counts, energies)) / (end - start) + leakage
            cells = groups["Total"] - groups["Macro"] - groups["Pad"]
            results[workload] = {"cells": cells, "sram": sram}
            print("%-8s window %.0f to %.0f us: cells %.3f mW (clock %.3f), SRAM %.3f mW from access counts "
                  "(%.3f mW by the power report), pads %.3f mW, %.1f%% of pins annotated" %
                  (workload, start / 1e3, end / 1e3, cells, groups["Clock"], sram, groups["Macro"], groups["Pad"],
                   share))
    except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
        print("CHECK power: FAIL did not run: %s" % error)
        pending.update("own_power_idle_ratio", "power did not run: %s" % error)
        pending.update("own_power_partial_ratio", "power did not run: %s" % error)
        return 1

    full, partial, idle = (results[w] for w in WORKLOADS)
    idle_ratio = 100.0 * idle["cells"] / full["cells"]
    partial_ratio = 100.0 * (partial["cells"] + partial["sram"]) / (full["cells"] + full["sram"])
    basis = "%s, %s, typical corner, estimate" % (args.source, "extracted SPEF" if args.spef else "estimated wires")
    idle_text = "idle cell power %.1f%% of full load (%.3f of %.3f mW, limit %.0f%%), %s" % (
        idle_ratio, idle["cells"], full["cells"], args.idle_limit, basis)
    partial_text = "partial-load cells and SRAMs %.1f%% of full load (%.3f of %.3f mW, limit %.0f%%), %s" % (
        partial_ratio, partial["cells"] + partial["sram"], full["cells"] + full["sram"], args.partial_limit, basis)
    idle_ok = idle_ratio <= args.idle_limit
    partial_ok = partial_ratio <= args.partial_limit
    ok = idle_ok and partial_ok
    print("CHECK power: %s idle %.1f%% (limit %.0f%%), partial %.1f%% (limit %.0f%%); full load %.2f mW cells "
          "and %.2f mW SRAMs (%s)" % ("PASS" if ok else "FAIL", idle_ratio, args.idle_limit, partial_ratio,
                                      args.partial_limit, full["cells"], full["sram"], basis))
    for key, good, text in (("own_power_idle_ratio", idle_ok, idle_text),
                            ("own_power_partial_ratio", partial_ok, partial_text)):
        if good:
            pending.clear(key)
        else:
            pending.update(key, text)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
