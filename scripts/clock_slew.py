#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import pending

CORNERS = ("slow", "typical", "fast")
EXTRACTED = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def sdc_text(path, depth=0):
    """An SDC with the files that it sources, as far as their paths can be read."""
    text = open(path).read()
    if depth < 5:
        for source in re.findall(r"^\s*source\s+(\S+)", text, re.M):
            if os.path.exists(source):
                text += "\n" + sdc_text(source, depth + 1)
    return text


def clock_path_limit(text):
    """The clock-path limit and the clocks it names (None for all), from the set_max_transition lines."""
    limits = []
    clocks = None
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        if "set_max_transition" in line and "-clock_path" in line:
            # every option of set_max_transition is a flag, so the first number is the limit
            for word in line.split()[1:]:
                if re.fullmatch(r"[\d.]+", word):
                    limits.append(float(word))
                    break
            named = re.search(r"get_clocks\s+(?:-quiet\s+)?\{([^}]*)\}", line)
            if named:
                clocks = (clocks or set()) | set(named.group(1).split())
            elif "all_clocks" in line:
                clocks = None
    return (min(limits), clocks) if limits else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", help="typical SPEF; the slow and fast ones are read from its folder by corner name")
    parser.add_argument("--sdc", nargs="+", default=["constraints/func.sdc", "constraints/shift.sdc",
                                                     "constraints/bist.sdc"])
    parser.add_argument("--limit", type=float,
                        help="ns, the level's clock-path limit, which every SDC must set; by default each SDC's own")
    parser.add_argument("--source", required=True, help="what the layout is, for the figure")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    name = "own_clock_slew"
    try:
        found = {sdc: clock_path_limit(sdc_text(sdc)) for sdc in args.sdc}
        limits = {sdc: value[0] if value else None for sdc, value in found.items()}
        named = {sdc: value[1] if value else None for sdc, value in found.items()}
    except OSError as error:
        print("CHECK clock_slew: FAIL did not run: %s" % error)
        pending.update(name, "clock slew did not run: %s" % error)
        return 1
    if any(limit is None for limit in limits.values()):
        missing = ", ".join(sdc for sdc, limit in limits.items() if limit is None)
        print("CHECK clock_slew: FAIL no clock-path limit (set_max_transition -clock_path) in %s" % missing)
        pending.update(name, "clock slew: no clock-path limit in %s" % missing)
        return 1
    if args.limit is not None:
        other = ["%s sets %.3f ns" % (sdc, limit) for sdc, limit in limits.items() if abs(limit - args.limit) > 1e-6]
        if other:
            text = "the constraints do not set the level's clock-path limit of %.3f ns: %s" % (args.limit,
                                                                                             ", ".join(other))
            print("CHECK clock_slew: FAIL " + text)
            pending.update(name, "clock slew: " + text)
            return 1

    results = []
    ok = True
    try:
        os.makedirs(args.work, exist_ok=True)
        for sdc, limit in limits.items():
            if limit is None:
                results.append("%s sets no clock-path limit" % os.path.basename(sdc))
                continue
            for corner in CORNERS:
                log = os.path.join(args.work, "%s_%s.log" % (os.path.basename(sdc), corner))
                spef = ""
                if args.spef:
                    spef = os.path.join(os.path.dirname(args.spef), EXTRACTED[corner] + ".spef")
                    if not os.path.exists(spef):
                        raise RuntimeError("no extracted parasitics for the %s corner: %s" % (corner, spef))
                environment = dict(os.environ, CHECK_DEF=args.def_file, CHECK_SPEF=spef,
                                   CHECK_CLOCKS=" ".join(sorted(named[sdc])) if named[sdc] else "",
                                   CHECK_SDC=sdc, CHECK_CORNER=corner, CHECK_LIMIT=str(limit))
                with open(log, "w") as out:
                    status = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit",
                                             "scripts/clock_slew.tcl"], stdout=out, stderr=subprocess.STDOUT,
                                            env=environment, timeout=1800).returncode
                match = re.search(r"SLEW pins (\d+) over (\d+) worst ([\d.]+) at (\S*)", open(log).read())
                if status != 0 or not match or int(match.group(1)) == 0:
                    raise RuntimeError("slew report for %s at %s ended with exit %d or without figures, see %s" %
                                       (sdc, corner, status, log))
                over = int(match.group(2))
                ok = ok and over == 0
                results.append("%s %s: %s of %s clock pins over %.3f ns, worst %s ns at %s" % (
                    os.path.basename(sdc), corner, match.group(2), match.group(1), limit, match.group(3),
                    match.group(4)))
                print(results[-1])
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print("CHECK clock_slew: FAIL did not run: %s" % error)
        pending.update(name, "clock slew did not run: %s" % error)
        return 1
    basis = "extracted SPEF" if args.spef else "estimated wires"
    worst = [r for r in results if " 0 of " not in r and "no clock-path" not in r]
    figure = "%s (%s, %s)" % ("; ".join(worst or results[:1]), args.source, basis)
    print("CHECK clock_slew: %s %s" % ("PASS" if ok else "FAIL", figure))
    if ok:
        pending.clear(name)
        return 0
    pending.update(name, "clock slew " + figure)
    return 1


if __name__ == "__main__":
    sys.exit(main())
