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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--source", required=True, help="what the layout is, for the figure")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, default=2.5, help="utilization, points either side of the target")
    args = parser.parse_args()

    name = "own_layout_figures"
    try:
        settings = read_settings(args.config)
        target = 100.0 * float(settings["CORE_TARGET_UTILIZATION"])
        os.makedirs(args.work, exist_ok=True)
        log = os.path.join(args.work, "layout.log")
        environment = dict(os.environ, CHECK_DEF=args.def_file, CHECK_SPEF=args.spef or "",
                           KEEPOUT_SIZE=settings["KEEPOUT_SIZE"])
        with open(log, "w") as out:
            status = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", "scripts/layout_figures.tcl"],
                                    stdout=out, stderr=subprocess.STDOUT, env=environment, timeout=1800).returncode
        text = open(log).read()
        utilization = re.search(r"LAYOUT utilization ([\d.]+) cells (\d+) macros (\d+) core (\d+) keepout (\d+)", text)
        sinks = re.search(r"LAYOUT clock_sinks (\d+) buffered (\d+)", text)
        if status != 0 or not utilization or not sinks:
            raise RuntimeError("layout report ended with exit %d or without figures, see %s" % (status, log))
    except (OSError, KeyError, RuntimeError, subprocess.TimeoutExpired) as error:
        print("CHECK layout_figures: FAIL did not run: %s" % error)
        pending.update(name, "layout figures did not run: %s" % error)
        return 1

    percent = float(utilization.group(1))
    utilization_ok = abs(percent - target) <= args.tolerance
    parts = ["utilization %.2f%% (target %.0f%% +-%.1f, cells %s um2, macros %s um2, core %s um2 less %s um2)" %
             (percent, target, args.tolerance, utilization.group(2), utilization.group(3), utilization.group(4),
              utilization.group(5))]
    total, buffered = int(sinks.group(1)), int(sinks.group(2))
    tree = total > 0 and buffered >= 0.5 * total
    clocks_ok = False
    if not tree:
        parts.append("no tree yet (%d of %d register clock pins behind a buffer), so no skew or insertion delay"
                     % (buffered, total))
    else:
        figures = clock_figures(text)
        measured = {clock: f for clock, f in figures.items() if f.get("insertion") or f.get("skew") is not None}
        clocks_ok = bool(measured)
        for clock, f in sorted(measured.items()):
            insertion = f.get("insertion")
            parts.append("%s skew %s ns, insertion %s ns" % (
                clock, "%.3f" % f["skew"] if f.get("skew") is not None else "none",
                "%.3f to %.3f" % insertion if insertion else "none"))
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
