#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import pending

CORNERS = ("slow", "typical", "fast")
EXTRACTED = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "bist")
KEY = "own_cs_race"
DECIDING = ("held", "frame", "gate")
KINDS = DECIDING + ("cleared", "scan", "other")

# the board changes spi_cs_n 0 to 18 ns after the rising spi_sclk edge
BOARD_EARLIEST_NS = 0.0

ENDPOINT = re.compile(r"RACE endpoint (\w+) (-?\d+\.\d+) (\S+) (\S+)$")
WORST = re.compile(r"RACE worst (-?\d+\.\d+) (\S+) (\S+)$")
END = re.compile(r"RACE end (\d+)$")
HELD = re.compile(r"RACE held (\d+)$")
UNREACHED = re.compile(r"RACE unreached (\S+)$")

# lines of report_checks -format full_clock_expanded -fields {slew cap fanout}
NUMBER = r"-?\d+\.\d+"
POINT = re.compile(r"^\s+(?:\d+\s+)?(?:%s\s+){1,4}(?:[\^v]\s+)?\S.*$" % NUMBER)
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Corner|Scene): .*$")
CONTINUATION = re.compile(r"^\s+\(.*\)$")
COLUMNS = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")


class Miss(Exception):
    pass


def parse_log(text, log):
    """Endpoints, the worst decisive one and the path count, from the RACE lines of one run."""
    endpoints = []
    worst = None
    total = None
    held = None
    unreached = []
    for line in text.splitlines():
        if not line.startswith("RACE"):
            if line.startswith(("Error", "[ERROR")):
                raise Miss("the timer stopped: %s (%s)" % (line.strip(), log))
            continue
        match = ENDPOINT.match(line)
        if match and match.group(1) in KINDS:
            endpoints.append((match.group(1), float(match.group(2)), match.group(3), match.group(4)))
            continue
        match = WORST.match(line)
        if match and worst is None:
            worst = (float(match.group(1)), match.group(2), match.group(3))
            continue
        match = END.match(line)
        if match and total is None:
            total = int(match.group(1))
            continue
        match = HELD.match(line)
        if match and held is None:
            held = int(match.group(1))
            continue
        match = UNREACHED.match(line)
        if match:
            unreached.append(match.group(1))
            continue
        raise Miss("line not understood in %s: %s" % (log, line))
    if total is None:
        raise Miss("no closing line in %s" % log)
    if total != len(endpoints):
        raise Miss("%s lists %d endpoints of %d paths" % (log, len(endpoints), total))
    if not held:
        raise Miss("no held register behind the held gate in %s" % log)
    if unreached:
        raise Miss("%d of %d held registers not reached through a clear arc, first %s (%s)" %
                   (len(unreached), held, unreached[0], log))
    return endpoints, worst


def parse_report(path, worst):
    """Check the full report of the worst path and read its input delay and slack."""
    if not os.path.exists(path):
        raise Miss("no path report %s" % path)
    seen = {}
    external = None
    slack = None
    for line in open(path).read().splitlines():
        if not line.strip() or RULE.match(line) or COLUMNS.match(line) or CONTINUATION.match(line):
            continue
        match = HEADER.match(line)
        if match:
            seen[match.group(1)] = line.split(": ", 1)[1]
            continue
        if not POINT.match(line):
            raise Miss("line not understood in %s: %s" % (path, line))
        numbers = re.findall(NUMBER, line)
        if line.rstrip().endswith("input external delay"):
            external = float(numbers[-2])
        for label in ("data arrival time", "data required time", "library hold time", "clock uncertainty"):
            if line.rstrip().endswith(label):
                seen[label] = True
        found = re.search(r"(%s)\s+slack \((MET|VIOLATED)\)$" % NUMBER, line)
        if found:
            slack = float(found.group(1))
    missing = [name for name in ("Startpoint", "Endpoint", "data arrival time", "data required time",
                                 "library hold time") if name not in seen]
    if external is None:
        missing.append("input external delay")
    if slack is None:
        missing.append("slack")
    if missing:
        raise Miss("%s has no %s" % (path, ", ".join(missing)))
    if not seen["Startpoint"].startswith("spi_cs_n "):
        raise Miss("%s starts at %s, not at spi_cs_n" % (path, seen["Startpoint"]))
    # the table has four decimals and the report three
    if abs(slack - worst[0]) > 0.0011:
        raise Miss("%s gives a slack of %.3f ns, the endpoint table %.4f ns" % (path, slack, worst[0]))
    return external, slack


def run(args, mode, corner, spef):
    name = "%s_%s" % (mode, corner)
    log = os.path.join(args.work, name + ".log")
    report = os.path.join(args.work, name + ".rpt")
    table = os.path.join(args.work, name + ".tsv")
    for stale in (report, table):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, CHECK_DEF=args.def_file, CHECK_SPEF=spef, CHECK_CORNER=corner,
                       CHECK_SDC=os.path.join(args.sdc_dir, mode + ".sdc"), CHECK_TABLE=table, CHECK_REPORT=report,
                       CHECK_PATH_LIMIT=str(args.path_limit))
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/cs_race.tcl"],
                                stdout=out, stderr=subprocess.STDOUT, env=environment, timeout=1800).returncode
    text = open(log).read()
    if status != 0:
        reason = [line for line in text.splitlines() if "cs_race:" in line or line.startswith(("Error", "[ERROR"))]
        raise Miss("%s %s ended with exit %d: %s (%s)" % (mode, corner, status, (reason or ["no message"])[-1], log))
    endpoints, worst = parse_log(text, log)
    held = [end for end in endpoints if end[0] == "held" and end[3] != "-"]
    if not held:
        raise Miss("%s %s: no path from the rise of spi_cs_n through a clear arc reaches a held register (%s)" %
                   (mode, corner, log))
    if worst is None:
        raise Miss("%s %s: no worst path line (%s)" % (mode, corner, log))
    external = parse_report(report, worst)[0]
    return {"mode": mode, "corner": corner, "endpoints": endpoints, "worst": worst, "external": external,
            "report": report}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", help="sign-off's typical SPEF, whose folder holds the other corners, or one "
                                       "extraction for every corner")
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--source", required=True, help="what the layout is, for the figure")
    parser.add_argument("--work", required=True)
    parser.add_argument("--path-limit", type=int, default=100000,
                        help="a search that finds this many paths is cut short and fails; lower only to see it fail")
    args = parser.parse_args()

    def miss(text):
        print("CHECK cs_race: FAIL " + text)
        pending.update(KEY, "spi_cs_n race: " + text)
        return 1

    # parasitics of each corner: sign-off's by corner name, or one extraction for all
    spefs = {corner: "" for corner in args.corners}
    if not args.spef:
        basis = "estimated wires"
    elif os.path.basename(args.spef) in (value + ".spef" for value in EXTRACTED.values()):
        basis = "sign-off's extraction of each corner"
        spefs = {corner: os.path.join(os.path.dirname(args.spef), EXTRACTED[corner] + ".spef")
                 for corner in args.corners}
    else:
        basis = "one extraction (%s) at every corner" % os.path.basename(args.spef)
        spefs = {corner: args.spef for corner in args.corners}
    inputs = [args.def_file] + [path for path in spefs.values() if path] + \
        [os.path.join(args.sdc_dir, mode + ".sdc") for mode in args.modes]
    absent = [path for path in inputs if not os.path.exists(path)]
    if absent:
        return miss("did not run: no %s" % ", ".join(absent))

    os.makedirs(args.work, exist_ok=True)
    jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
    try:
        with ThreadPoolExecutor(args.threads) as pool:
            results = list(pool.map(lambda job: run(args, job[0], job[1], spefs[job[1]]), jobs))
    except (Miss, OSError, subprocess.TimeoutExpired) as error:
        return miss("did not run: %s" % error)

    # figures of each run, and what misses
    failures = []
    summary = os.path.join(args.work, "summary.tsv")
    with open(summary, "w") as out:
        out.write("mode\tcorner\tinput_delay_ns\tworst_ns\tendpoint\tclear_arc_of\theld_worst_ns\tdecisive\tlisted\n")
        for result in results:
            slack, pin, via = result["worst"]
            deciding = [end for end in result["endpoints"] if end[0] in DECIDING]
            held = min(end[1] for end in result["endpoints"] if end[0] == "held")
            listed = {kind: sum(1 for end in result["endpoints"] if end[0] == kind) for kind in KINDS}
            out.write("%s\t%s\t%.3f\t%.4f\t%s\t%s\t%.4f\t%d\t%s\n" % (
                result["mode"], result["corner"], result["external"], slack, pin, via, held, len(deciding),
                " ".join("%s=%d" % item for item in listed.items())))
            cleared = [end[1] for end in result["endpoints"] if end[0] == "cleared"]
            print("cs_race: %s %s: input delay %.3f ns, worst %+.3f ns at %s (clear arc of %s), held registers "
                  "%+.3f ns, %d decisive endpoints, %s; registers cleared by the same rise %s" % (
                      result["mode"], result["corner"], result["external"], slack, pin, via, held, len(deciding),
                      ", ".join("%d %s" % (count, kind) for kind, count in listed.items() if count),
                      "%+.3f ns at worst, not decisive" % min(cleared) if cleared else "none"))
            negative = [end for end in deciding if end[1] < 0]
            if negative:
                failures.append("%s %s: %d endpoints below 0, worst %+.3f ns at %s" % (
                    result["mode"], result["corner"], len(negative), slack, pin))
            if result["external"] > BOARD_EARLIEST_NS:
                failures.append("%s %s: spi_cs_n rises %.3f ns after the edge in the constraints, later than the "
                                "board's earliest %.1f ns" % (result["mode"], result["corner"], result["external"],
                                                              BOARD_EARLIEST_NS))

    worst = min(results, key=lambda result: result["worst"][0])
    held = min(((end[1], end[2], result["mode"], result["corner"]) for result in results
                for end in result["endpoints"] if end[0] == "held"))
    figure = "worst hold slack %+.3f ns at %s in %s at %s, path in %s; held registers %+.3f ns at worst at %s " \
             "in %s at %s (%s, %s)" % (worst["worst"][0], worst["worst"][1], worst["mode"], worst["corner"],
                                       worst["report"], held[0], held[1], held[2], held[3], args.source, basis)
    if failures:
        return miss("; ".join(failures) + "; " + figure)
    print("CHECK cs_race: PASS " + figure)
    pending.clear(KEY)
    return 0


if __name__ == "__main__":
    sys.exit(main())
