import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--signoff-parasitics", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--source", default="final layout")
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
    unit = capacitance_unit(f"{args.signoff_parasitics}/{corner}.spef")
    header = re.sub(r"(?m)^\*C_UNIT.*\n", unit, none_header)
    with open(f"{work}/{name}_{corner}.spef", "w") as out:
        out.write(header)
        for key in none_nets:
            out.write(nets[key])


def timing(case, mode, check, clock_nets=False):
    corner = CHECKS[check]
    spef = f"{args.signoff_parasitics}/{corner}.spef" if case == "none" else f"{work}/{case}_{corner}.spef"
    env = {"HANDOFF_CORNER": corner, "HANDOFF_DEF": args.def_file, "HANDOFF_SDC": f"constraints/{mode}.sdc",
           "HANDOFF_SPEF": spef, "FILL_CHECK": check, "FILL_TIMING": f"{work}/{case}_{mode}_{check}.tsv"}
    if clock_nets:
        env["FILL_CLOCK_NETS"] = f"{work}/clock_nets_{mode}_{check}.txt"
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


def endpoints(case, mode, check):
    rows = {}
    with open(f"{work}/{case}_{mode}_{check}.tsv") as tsv:
        next(tsv)
        for line in tsv:
            pin, clock, slack, start = line.rstrip("\n").split("\t")
            rows[pin, clock] = (float(slack), start)
    if not rows:
        raise SystemExit(f"fill_timing: no endpoints in {case}_{mode}_{check}.tsv")
    return rows


# worst slack of each case, and the endpoints that move most
cases = ["none", "fill", "clocks", "data"]
with open(f"{work}/summary.tsv", "w") as summary, open(f"{work}/moves.tsv", "w") as moves:
    summary.write("mode\tcheck\t" + "\t".join(cases) + "\n")
    moves.write("mode\tcheck\tendpoint\tclock\tnone\tfill\tmove\tstartpoint\n")
    for mode in MODES:
        for check in CHECKS:
            found = {case: endpoints(case, mode, check) for case in cases}
            worst = {case: min(slack for slack, _ in rows.values()) for case, rows in found.items()}
            summary.write(f"{mode}\t{check}\t" + "\t".join(f"{worst[case]:.3f}" for case in cases) + "\n")
            bound = min(worst.values())
            print(f"fill_timing: {mode} {check}: " + ", ".join(f"{case} {worst[case]:+.3f}" for case in cases)
                  + f" ns; bound {bound:+.3f} ns")
            if bound < 0:
                failures.append(f"{mode} {check} {bound:+.3f} ns")
            shared = found["none"].keys() & found["fill"].keys()
            moved = sorted(shared, key=lambda end: found["fill"][end][0] - found["none"][end][0])
            for end in moved[:20]:
                before, start = found["none"][end]
                after = found["fill"][end][0]
                moves.write(f"{mode}\t{check}\t{end[0]}\t{end[1]}\t{before:.3f}\t{after:.3f}\t{after - before:+.3f}\t{start}\n")

result = "FAIL" if failures else "PASS"
detail = "; ".join(failures) if failures else "setup and hold met in every mode with grounded fill, on clock and data nets alone too"
print(f"CHECK fill_timing: {result} {detail} ({args.source})")
sys.exit(1 if failures else 0)
