#!/usr/bin/env python3
"""Write a speed grade's design file from release 1.2's: the same patched sources, its clocks, and every bench run at
the grade's core period."""
import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="design file of the patched sources")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", type=float, required=True, help="core clock; vid_clk runs at four periods")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--config", required=True, help="the grade's flow settings")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.source).read_text())
    periods = {"clk": args.period_ns, "vid_clk": 4.0 * args.period_ns}
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = periods[clock["port"]]
            clock["target_ns"] = periods[clock["port"]]

    runs = design["bench"]["plusargs"]
    if any("+period_ns=" in run for run in runs):
        raise SystemExit("grade_design: a bench run already sets its period")
    design["bench"]["plusargs"] = [f"{run} +period_ns={args.period_ns:g}" for run in runs]
    design["flow"] = {"config": args.config, "sdc": [args.sdc]}

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade_design: {len(runs)} bench runs at {args.period_ns:g} ns in {out}")


if __name__ == "__main__":
    main()
