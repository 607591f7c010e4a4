#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODES = ("func", "shift", "bist")


def clocks_and_ports(period):
    video = 4.0 * period
    return [
        f"clk runs at {round(1000.0 / period, 1):g} MHz ({period:g} ns), vid_clk at {round(1000.0 / video, 1):g} MHz "
        f"({video:g} ns) and spi_sclk at up to 25 MHz (40 ns),",
        "  and the three are asynchronous to each other",
        "every input is driven by an sg13g2_buf_4 and every output drives 10 pF",
        "vid_valid, vid_sweep and vid_d[11:0] change 2 to 14 ns after the rising edge of vid_clk",
        "spi_mosi and spi_cs_n change 0 to 18 ns after the rising edge of spi_sclk, and the host samples",
        "  spi_miso with 20 ns of setup and 0 ns of hold against the next rising edge",
        "the receiver samples rpt_valid and rpt_d[11:0] on the rising edge of rpt_clk with 8 ns of setup and",
        "  1 ns of hold; rpt_clk is clk divided by two, forwarded with the data",
        f"rst_n and irq are asynchronous, each bounded to {period:g} ns with no hold check",
        "clock uncertainty is 0.26 ns for setup and 0.05 ns for hold, with derates of 5% early and late",
    ]


def notes(period):
    return {
        "func": ["the application"] + clocks_and_ports(period) + [
            "test_mode and scan_en are held at 0, and the SRAMs take their functional ports",
        ],
        "bist": ["memory self-test, started over SPI"] + clocks_and_ports(period) + [
            "test_mode and scan_en are held at 0, and the SRAMs take their BIST ports (A_BIST_EN at 1)",
        ],
        "shift": SHIFT,
    }


SHIFT = [
    "scan test, shift and capture cycles",
    "clk runs at 25 MHz (40 ns) and clocks every flop through the clock muxes; no other clock is defined",
    "test_mode is held at 1, and scan_en is left free so that shift (1) and capture (0) are both timed",
    "every input, vid_clk and spi_sclk included, changes 0 to 10 ns after the rising edge of clk, and the",
    "  tester samples every output with 10 ns of setup and 0 ns of hold against the next rising edge",
    "scan_in[3:0] enter on vid_d[3:0] and scan_out[3:0] leave on rpt_d[3:0]",
    "every input is driven by an sg13g2_buf_4 and every output drives 10 pF",
    "the crossing exceptions of func and bist do not apply",
    "rst_n is held high while clk runs and changes only while clk is stopped",
]


def note(mode, source, period):
    text = notes(period)[mode]
    lines = [f"# Grodno constraints, mode {mode}: {text[0]}",
             f"# written by scripts/handoff_sdc.py from {source}; grodno_common.sdc holds what the modes share",
             "# what this mode assumes at the pins:"]
    lines += [f"#   {line}" for line in text[1:]]
    return "\n".join(lines) + "\n\n"


def main():
    parser = argparse.ArgumentParser(description="one SDC for each mode from the project's constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--constraints", default="constraints", help="folder of the mode files and grodno.sdc")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--period-ns", type=float, default=8.68, help="core clock of the level in func and bist")
    parser.add_argument("--without-driving-cell", action="store_true",
                        help="leave out set_driving_cell, for the timing models")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    common_path = os.path.join(args.constraints, "grodno.sdc")

    with open(os.path.join(args.constraints, "grodno.sdc")) as file:
        common = file.read()
    if args.without_driving_cell:
        common, removed = re.subn(r"^[ \t]*set_driving_cell\b.*\n", "", common, flags=re.M)
        if removed == 0 or "set_driving_cell" in common:
            print(f"handoff_sdc: {common_path} has no set_driving_cell line that can be left out")
            return 1
    origin = f"{common_path}, without set_driving_cell for the timing models" if args.without_driving_cell else common_path
    with open(os.path.join(args.out, "grodno_common.sdc"), "w") as file:
        file.write(f"# written by scripts/handoff_sdc.py from {origin}\n\n" + common)

    for mode in args.modes:
        path = os.path.join(args.constraints, f"{mode}.sdc")
        with open(path) as file:
            text = file.read()
        text, found = re.subn(rf"^source {re.escape(common_path)}$",
                              "source [file join [file dirname [info script]] grodno_common.sdc]", text, flags=re.M)
        if found != 1:
            print(f"handoff_sdc: {path} sources {common_path} {found} times, expected once")
            return 1
        with open(os.path.join(args.out, f"grodno_{mode}.sdc"), "w") as file:
            file.write(note(mode, path, args.period_ns) + text)
    print(f"handoff_sdc: {', '.join(args.modes)} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
