#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import pending
from check_floorplan import read_settings


def clock_figures(text):
    """Setup skew and the rise-to-rise insertion delay of each clock, from the two reports."""
    figures = {}
    skew_part = text.split("LAYOUT skew", 1)[-1].split("LAYOUT latency", 1)[0]
    for name, body in re.findall(r"^Clock (\S+)\n(.*?)(?=^Clock |\Z)", skew_part, re.M | re.S):
        skew = re.search(r"([-\d.]+) setup skew", body)
        figures.setdefault(name, {})["skew"] = float(skew.group(1)) if skew else None
    latency_part = text.split("LAYOUT latency", 1)[-1]
    for name, body in re.findall(r"^Clock (\S+)\n(.*?)(?=^Clock |\Z)", latency_part, re.M | re.S):
        rise = body.split("rise -> rise", 1)[-1] if "rise -> rise" in body else ""
        latency = re.search(r"^\s*([-\d.]+)\s+([-\d.]+) latency", rise, re.M)
        if latency:
            figures.setdefault(name, {})["insertion"] = (float(latency.group(1)), float(latency.group(2)))
    return figures


def run_report(def_file, spef, sdc, settings, log, area_only=False):
    environment = dict(os.environ, CHECK_DEF=def_file, CHECK_SPEF=spef or "", CHECK_SDC=sdc,
                       KEEPOUT_SIZE=settings["KEEPOUT_SIZE"])
    if area_only:
        environment["CHECK_AREA_ONLY"] = "1"
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", "scripts/layout_figures.tcl"],
                                stdout=out, stderr=subprocess.STDOUT, env=environment, timeout=1800).returncode
    text = open(log).read()
    utilization = re.search(r"LAYOUT utilization ([\d.]+) cells (\d+) macros (\d+) core (\d+) keepout (\d+)", text)
    sinks = re.search(r"LAYOUT clock_sinks (\d+) buffered (\d+)", text)
    if status != 0 or not utilization or not sinks:
        raise RuntimeError("layout report ended with exit %d or without figures, see %s" % (status, log))
    return text, utilization, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", required=True, help="the floorplan, whose utilization is the target's")
    parser.add_argument("--spef")
    parser.add_argument("--config", nargs="+", default=["flow/config.mk"],
                        help="the level's flow settings, a later file overriding an earlier one")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="the functional mode of the level")
    parser.add_argument("--source", required=True, help="what the layout is, for the figure")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, default=2.5, help="utilization, points either side of the target")
    args = parser.parse_args()

    name = "own_layout_figures"
    try:
        settings = {}
        for config in args.config:
            settings.update(read_settings(config))
        target = 100.0 * float(settings["CORE_TARGET_UTILIZATION"])
        os.makedirs(args.work, exist_ok=True)
        start_text, start, _ = run_report(args.floorplan_def, None, args.sdc, settings,
                                          os.path.join(args.work, "floorplan.log"), True)
        text, utilization, sinks = run_report(args.def_file, args.spef, args.sdc, settings,
                                              os.path.join(args.work, "layout.log"))
    except (OSError, KeyError, RuntimeError, subprocess.TimeoutExpired) as error:
        print("CHECK layout_figures: FAIL did not run: %s" % error)
        pending.update(name, "layout figures did not run: %s" % error)
        return 1

    starting = float(start.group(1))
    percent = float(utilization.group(1))
    utilization_ok = abs(starting - target) <= args.tolerance
    parts = ["utilization at the floorplan %.2f%% (target %.0f%% +-%.1f)" % (starting, target, args.tolerance),
             "final %.2f%% (cells %s um2, macros %s um2, core %s um2 less %s um2)" % (
                 percent, utilization.group(2), utilization.group(3), utilization.group(4), utilization.group(5))]
    pattern = r"LAYOUT class (\S+) cells (\d+) area (\d+) points ([\d.]+)"
    before = {c: (int(n), float(p)) for c, n, _, p in re.findall(pattern, start_text)}
    growth = []
    for c, n, _, p in re.findall(pattern, text):
        was = before.get(c, (0, 0.0))
        growth.append("%s %+d cells %+.2f points" % ("synthesized logic and its sizing" if c == "logic" else c,
                                                      int(n) - was[0], float(p) - was[1]))
    parts.append("growth %.2f points: %s" % (percent - starting, ", ".join(growth)))
    total, buffered = int(sinks.group(1)), int(sinks.group(2))
    tree = total > 0 and buffered >= 0.5 * total
    clocks_ok = False
    if not tree:
        parts.append("no tree yet (%d of %d register clock pins behind a buffer), so no skew or insertion delay"
                     % (buffered, total))
    else:
        arrivals = re.findall(r"LAYOUT arrivals (\S+) registers (\d+) min ([-\d.]+) p5 ([-\d.]+) median ([-\d.]+) "
                              r"p95 ([-\d.]+) max ([-\d.]+)", text)
        clocks_ok = bool(arrivals)
        medians = {}
        for clock, count, low, p5, median, p95, high in arrivals:
            medians[clock] = float(median)
            parts.append("%s register arrivals %s to %s ns (p5 to p95 %s to %s, spread %.3f ns, %s registers)" % (
                clock, low, high, p5, p95, float(high) - float(low), count))
        srams = [float(a) for a in re.findall(r"LAYOUT sram \S+ ([-\d.]+)", text)]
        if srams and "clk" in medians:
            parts.append("SRAM clock pins %.3f to %.3f ns, %.3f to %.3f ns ahead of the median clk register" % (
                min(srams), max(srams), medians["clk"] - max(srams), medians["clk"] - min(srams)))
        parts.append("slow corner, %s" % ("extracted SPEF" if args.spef else "estimated wires"))
    figure = "; ".join(parts) + " (%s)" % args.source
    ok = utilization_ok and tree and clocks_ok
    print("CHECK layout_figures: %s %s" % ("PASS" if ok else "FAIL", figure))
    if ok:
        pending.clear(name)
        return 0
    pending.update(name, "layout figures: " + figure)
    return 1


if __name__ == "__main__":
    sys.exit(main())
