#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import pending

OUTPUTS = ("rpt_clk", "rpt_valid", "spi_miso", "irq")
ID_VALUE = "47524f31"


def run(design, work, period_ns):
    log = work + ".log"
    with open(log, "w") as out:
        command = ["tools/gate_sim.sh", "four_state_tb", design, work, "tb/spi_master.sv", "sim/four_state_tb.sv",
                   "+period_ns=%s" % period_ns]
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=900).returncode
    bench = re.search(r"^bench clk ([\d.]+) ns", open(log).read(), re.M)
    if not bench or abs(float(bench.group(1)) - period_ns) >= 1e-3:
        raise RuntimeError("run on %s clocked at %s ns, not %s ns, see %s" % (
            design, bench.group(1) if bench else "no stated period", period_ns, log))
    counts = {}
    identifier = None
    for line in open(log):
        match = re.match(r"FOUR_STATE (\w+) unknown (\d+) of (\d+) samples", line)
        if match:
            counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        match = re.match(r"FOUR_STATE ID read (\S+)", line)
        if match:
            identifier = match.group(1)
    missing = [name for name in OUTPUTS if name not in counts]
    if status != 0 or missing or identifier is None:
        raise RuntimeError("run on %s ended with exit %d and no figure for %s, see %s" %
                           (design, status, ", ".join(missing) or "the ID read", log))
    return counts, identifier


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--source", required=True, help="what the netlist is, for the figure")
    parser.add_argument("--work", required=True)
    parser.add_argument("--period-ns", type=float, default=8.68, help="clk period of the bench")
    args = parser.parse_args()

    name = "own_four_state"
    parts = []
    ok = True
    try:
        os.makedirs(args.work, exist_ok=True)
        for label, design in (("RTL", "rtl"), ("netlist", args.netlist)):
            counts, identifier = run(design, "%s/%s" % (args.work, label.lower()), args.period_ns)
            unknown = {output: counts[output][0] for output in OUTPUTS}
            samples = counts[OUTPUTS[0]][1]
            bad = ["%s %d" % (output, count) for output, count in unknown.items() if count]
            good = not bad and identifier == ID_VALUE and samples > 0
            ok = ok and good
            parts.append("%s: %s of %d samples unknown, ID %s" % (label, ", ".join(bad) or "none", samples,
                                                                   identifier))
            print("%s: unknown samples %s, ID read %s" % (label, unknown, identifier))
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print("CHECK four_state: FAIL did not run: %s" % error)
        pending.update(name, "four-state run did not run: %s" % error)
        return 1
    figure = "%s (%s, rst_n low 140 ns then 2,000 cycles)" % ("; ".join(parts), args.source)
    print("CHECK four_state: %s %s" % ("PASS" if ok else "FAIL", figure))
    if ok:
        pending.clear(name)
        return 0
    pending.update(name, "four-state control outputs " + figure)
    return 1


if __name__ == "__main__":
    sys.exit(main())
