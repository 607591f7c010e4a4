import argparse
import os
import re
import subprocess
import sys
from collections import namedtuple
from concurrent.futures import ThreadPoolExecutor

import pending

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--signoff-parasitics", required=True)
parser.add_argument("--sdc-dir", default="constraints", help="folder of the level's mode SDCs")
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--source", default="final layout")
parser.add_argument("--reuse", action="store_true", help="keep the parasitics and timing reports in the work folder")
args = parser.parse_args()

MODES = ["func", "shift", "bist"]
CHECKS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}
TYPICAL = "typ_1p20V_25C"
work = args.work
os.makedirs(work, exist_ok=True)
failures = []


def run(command, log, env=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env={**os.environ, **(env or {})})
    if result.returncode:
        raise SystemExit(f"fill_timing: {' '.join(command)} failed, see {log}")


def extract(name, shapes):
    # an extraction newer than the layout is kept
    spef = f"{work}/{name}.spef"
    if os.path.exists(spef) and os.path.getmtime(spef) > max(os.path.getmtime(args.def_file), os.path.getmtime(args.gds)):
        return
    env = {"FILL_DEF": args.def_file, "FILL_SPEF": f"{work}/{name}.spef"}
    if shapes:
        env["FILL_SHAPES"] = shapes
    run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "scripts/fill_extract.tcl"], f"{work}/{name}.log", env)


def split_spef(path):
    text = open(path).read()
    start = text.find("\n*D_NET")
    if start < 0:
        raise SystemExit(f"fill_timing: {path} has no nets")
    header = text[:start + 1]
    nets = {}
    for block in re.split(r"(?m)^(?=\*D_NET )", text[start + 1:]):
        if block.strip():
            nets[block.split(None, 2)[1]] = block
    return header, nets


def header_lines(header):
    return [line for line in header.splitlines() if not line.startswith(("*DATE", "*C_UNIT"))]


def capacitance_unit(path):
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                return line
    raise SystemExit(f"fill_timing: no *C_UNIT line in {path}")


# metal fill squares of the GDS, and the layout extracted without and with them
if not (args.reuse and os.path.exists(f"{work}/fill.txt")):
    run([sys.executable, "scripts/fill_shapes.py", args.gds, f"{work}/fill.txt"], f"{work}/fill_shapes.log")
with ThreadPoolExecutor(2) as pool:
    list(pool.map(lambda job: extract(*job), [("none", None), ("fill", f"{work}/fill.txt")]))

# the extraction without fill must be sign-off's own, so that the two differ by the fill alone
none_header, none_nets = split_spef(f"{work}/none.spef")
signoff_header, signoff_nets = split_spef(f"{args.signoff_parasitics}/{TYPICAL}.spef")
same = header_lines(none_header) == header_lines(signoff_header) and none_nets == signoff_nets
print(f"fill_timing: extraction without fill {'equals' if same else 'differs from'} sign-off's {TYPICAL} parasitics")
if not same:
    failures.append("own extraction differs from sign-off's")

fill_header, fill_nets = split_spef(f"{work}/fill.spef")
if header_lines(fill_header) != header_lines(none_header) or fill_nets.keys() != none_nets.keys():
    raise SystemExit("fill_timing: the two extractions name different nets")


def total(block):
    return float(block.split(None, 3)[2])


# capacitance that the fill adds, by net, in pF at the typical corner
names = dict(re.findall(r"(?m)^(\*\d+) (\S+)$", none_header))
growth = sorted(((total(fill_nets[key]) - total(none_nets[key]), total(none_nets[key]), names.get(key, key))
                 for key in none_nets), reverse=True)
with open(f"{work}/net_growth.tsv", "w") as out:
    out.write("net\twithout_ff\tadded_ff\n")
    for added, before, name in growth:
        out.write(f"{name}\t{before * 1000:.3f}\t{added * 1000:.3f}\n")
before_sum = sum(total(block) for block in none_nets.values())
after_sum = sum(total(block) for block in fill_nets.values())
print(f"fill_timing: total net capacitance {before_sum * 1000:.1f} fF without fill, {after_sum * 1000:.1f} fF with "
      f"grounded fill (+{100 * (after_sum / before_sum - 1):.2f}%)")


def write_spef(name, corner, nets):
    path = f"{work}/{name}_{corner}.spef"
    if args.reuse and os.path.exists(path):
        return
    unit = capacitance_unit(f"{args.signoff_parasitics}/{corner}.spef")
    header = re.sub(r"(?m)^\*C_UNIT.*\n", unit, none_header)
    with open(path, "w") as out:
        out.write(header)
        for key in none_nets:
            out.write(nets[key])


def timing(case, mode, check, clock_nets=False):
    corner = CHECKS[check]
    spef = f"{args.signoff_parasitics}/{corner}.spef" if case == "none" else f"{work}/{case}_{corner}.spef"
    env = {"HANDOFF_CORNER": corner, "HANDOFF_DEF": args.def_file, "HANDOFF_SDC": f"{args.sdc_dir}/{mode}.sdc",
           "HANDOFF_SPEF": spef, "FILL_CHECK": check, "FILL_TIMING": f"{work}/{case}_{mode}_{check}.tsv",
           "FILL_ARRIVALS": f"{work}/{case}_{mode}_{check}_arrivals.tsv"}
    if clock_nets:
        env["FILL_CLOCK_NETS"] = f"{work}/clock_nets_{mode}_{check}.txt"
    outputs = [env["FILL_TIMING"], env["FILL_ARRIVALS"]] + ([env["FILL_CLOCK_NETS"]] if clock_nets else [])
    if args.reuse and all(os.path.exists(path) for path in outputs):
        return
    run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "scripts/fill_timing.tcl"],
        f"{work}/{case}_{mode}_{check}.log", env)


# sign-off's corners differ by the capacitance unit of the same extraction
for corner in CHECKS.values():
    write_spef("fill", corner, fill_nets)
jobs = [(case, mode, check, case == "none") for case in ("none", "fill") for mode in MODES for check in CHECKS]
with ThreadPoolExecutor(args.threads) as pool:
    list(pool.map(lambda job: timing(*job), jobs))

# the fill on the clock nets alone and on the data nets alone bound the skew it can cause
clock_names = set()
for mode in MODES:
    for check in CHECKS:
        clock_names.update(open(f"{work}/clock_nets_{mode}_{check}.txt").read().split())
keys = {name: key for key, name in names.items()}
clock_keys = {keys.get(name, name) for name in clock_names} & none_nets.keys()
clock_added = sum(total(fill_nets[key]) - total(none_nets[key]) for key in clock_keys)
print(f"fill_timing: {len(clock_keys)} clock nets gain {clock_added * 1000:.1f} fF")
for corner in CHECKS.values():
    write_spef("clocks", corner, {key: (fill_nets if key in clock_keys else none_nets)[key] for key in none_nets})
    write_spef("data", corner, {key: (none_nets if key in clock_keys else fill_nets)[key] for key in none_nets})
jobs = [(case, mode, check) for case in ("clocks", "data") for mode in MODES for check in CHECKS]
with ThreadPoolExecutor(args.threads) as pool:
    list(pool.map(lambda job: timing(*job), jobs))


Endpoint = namedtuple("Endpoint", "slack start launch_clock launch_pin capture_pin latency")


def table_lines(path, columns):
    with open(path) as tsv:
        next(tsv)
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                raise SystemExit(f"fill_timing: line not understood in {path}: {line.rstrip()}")
            yield fields


def endpoints(case, mode, check):
    rows = {}
    for pin, clock, slack, start, launch_clock, launch_pin, capture_pin, latency in \
            table_lines(f"{work}/{case}_{mode}_{check}.tsv", 8):
        rows[pin, clock] = Endpoint(float(slack), start, launch_clock, launch_pin, capture_pin, float(latency))
    if not rows:
        raise SystemExit(f"fill_timing: no endpoints in {case}_{mode}_{check}.tsv")
    return rows


def arrivals(case, mode, check):
    table = {}
    for pin, clock, edge, transition, arrival in table_lines(f"{work}/{case}_{mode}_{check}_arrivals.tsv", 5):
        table.setdefault((pin, clock), {})[edge, transition] = float(arrival)
    if not table:
        raise SystemExit(f"fill_timing: no clock arrivals in {case}_{mode}_{check}_arrivals.tsv")
    return table


# fill on one branch of a clock: the branch that hurts an endpoint gains the clock-only case's growth, at the latest
# arrival, and the other branch keeps its arrival without fill. The growth includes the tree above the branch
# point, which both branches share, so the bound is pessimistic by that part.
def branch_bound(mode, check, found):
    before, after = arrivals("none", mode, check), arrivals("clocks", mode, check)
    missing = set()

    def growth(pin, clock):
        if (pin, clock) not in before or (pin, clock) not in after or before[pin, clock].keys() != after[pin, clock].keys():
            missing.add(f"{pin} ({clock})")
            return 0.0
        return max(0.0, max(after[pin, clock][key] - before[pin, clock][key] for key in before[pin, clock]))

    # setup from the data-only case with the launch branch slowed, hold without fill with the capture branch slowed.
    # A path from an input port takes the capturing register's growth for setup. An output port takes for hold the
    # larger of its forwarded clock's growth and the launching register's.
    results = []
    base = found["data"] if check == "setup" else found["none"]
    for (pin, clock), row in base.items():
        launch = row.launch_pin != "-" and row.launch_clock != "-"
        if check == "setup" and launch:
            kind, reference, added = "launch", row.launch_pin, growth(row.launch_pin, row.launch_clock)
        elif row.capture_pin != "-":
            kind = "capture" if check == "hold" else "input, capture"
            reference, added = row.capture_pin, growth(row.capture_pin, clock)
        elif check == "hold" and clock != "-":
            kind, reference, added = "output", clock, 0.0
            if (pin, clock) in found["clocks"]:
                added = max(0.0, found["clocks"][pin, clock].latency - row.latency)
            else:
                missing.add(f"{pin} ({clock})")
            if launch:
                from_launch = growth(row.launch_pin, row.launch_clock)
                if from_launch > added:
                    kind, reference, added = "output, launch", row.launch_pin, from_launch
        elif check == "hold" and launch:
            kind, reference, added = "launch", row.launch_pin, growth(row.launch_pin, row.launch_clock)
        else:
            kind, reference, added = "no register", "-", 0.0
        results.append((row.slack - added, pin, clock, row.slack, added, kind, reference, row.start))
    results.sort()
    with open(f"{work}/branch_{mode}_{check}.tsv", "w") as out:
        out.write("bound\tendpoint\tclock\tslack\tgrowth\tgrowth_of\treference\tstartpoint\n")
        for bound, pin, clock, slack, added, kind, reference, start in results:
            out.write(f"{bound:.5f}\t{pin}\t{clock}\t{slack:.5f}\t{added:.5f}\t{kind}\t{reference}\t{start}\n")
    unclocked = [result for result in results if result[2] == "-"]
    return results[0], unclocked, missing


# worst slack of each case, the endpoints that move most, and the bound for fill on one clock branch
cases = ["none", "fill", "clocks", "data"]
branches = {}
with open(f"{work}/summary.tsv", "w") as summary, open(f"{work}/moves.tsv", "w") as moves:
    summary.write("mode\tcheck\t" + "\t".join(cases) + "\tbranch\n")
    moves.write("mode\tcheck\tendpoint\tclock\tnone\tfill\tmove\tstartpoint\n")
    for mode in MODES:
        for check in CHECKS:
            found = {case: endpoints(case, mode, check) for case in cases}
            worst = {case: min(row.slack for row in rows.values()) for case, rows in found.items()}
            bound = min(worst.values())
            print(f"fill_timing: {mode} {check}: " + ", ".join(f"{case} {worst[case]:+.3f}" for case in cases)
                  + f" ns; bound {bound:+.3f} ns")
            if bound < 0:
                failures.append(f"{mode} {check} {bound:+.3f} ns")

            branch, unclocked, missing = branch_bound(mode, check, found)
            branches[mode, check] = branch[0]
            summary.write(f"{mode}\t{check}\t" + "\t".join(f"{worst[case]:.3f}" for case in cases) + f"\t{branch[0]:.3f}\n")
            print(f"fill_timing: {mode} {check}, one clock branch: bound {branch[0]:+.3f} ns at {branch[1]} "
                  f"({branch[3]:+.3f} ns less {branch[4]:.3f} ns, {branch[5]} {branch[6]}); "
                  f"{len(unclocked)} unclocked endpoints in branch_{mode}_{check}.tsv")
            for result in unclocked:
                print(f"fill_timing: {mode} {check}, unclocked: {result[1]} from {result[7]}, {result[0]:+.3f} ns")
            if branch[0] < 0:
                failures.append(f"{mode} {check} one clock branch {branch[0]:+.3f} ns at {branch[1]}")
            if missing:
                failures.append(f"{mode} {check}: clock arrival without or with fill missing at {len(missing)} "
                                f"pin{'s' if len(missing) > 1 else ''} ({min(missing)})")

            shared = found["none"].keys() & found["fill"].keys()
            moved = sorted(shared, key=lambda end: found["fill"][end].slack - found["none"][end].slack)
            for end in moved[:20]:
                before, start = found["none"][end].slack, found["none"][end].start
                after = found["fill"][end].slack
                moves.write(f"{mode}\t{check}\t{end[0]}\t{end[1]}\t{before:.3f}\t{after:.3f}\t{after - before:+.3f}\t{start}\n")

figures = "; ".join(f"one clock branch {check} " + ", ".join(f"{mode} {branches[mode, check]:+.3f}" for mode in MODES)
                    + " ns" for check in CHECKS)
result = "FAIL" if failures else "PASS"
detail = "; ".join(failures) if failures else \
    "setup and hold met in every mode with grounded fill, on clock and data nets alone and on one clock branch"
line = f"{result} {detail}; {figures} ({args.source})"
print(f"CHECK fill_timing: {line}")
if failures:
    pending.update("own_fill_timing", "timing with the metal fill: " + line)
else:
    pending.clear("own_fill_timing")
sys.exit(1 if failures else 0)
