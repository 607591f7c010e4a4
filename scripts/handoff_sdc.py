#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODES = ("func", "shift", "bist")
COMMON = "constraints/grodno.sdc"

CLOCKS_AND_PORTS = [
    "clk runs at 115.2 MHz (8.68 ns), vid_clk at 28.8 MHz (34.72 ns) and spi_sclk at up to 25 MHz (40 ns),",
    "  and the three are asynchronous to each other",
    "every input is driven by an sg13g2_buf_4 and every output drives 10 pF",
    "vid_valid, vid_sweep and vid_d[11:0] change 2 to 14 ns after the rising edge of vid_clk",
    "spi_mosi and spi_cs_n change 0 to 18 ns after the rising edge of spi_sclk, and the host samples",
    "  spi_miso with 20 ns of setup and 0 ns of hold against the next rising edge",
    "the receiver samples rpt_valid and rpt_d[11:0] on the rising edge of rpt_clk with 8 ns of setup and",
    "  1 ns of hold; rpt_clk is clk divided by two, forwarded with the data",
    "rst_n and irq are asynchronous, each bounded to 8.68 ns with no hold check",
    "clock uncertainty is 0.26 ns for setup and 0.05 ns for hold, with derates of 5% early and late",
]
NOTES = {
    "func": ["the application"] + CLOCKS_AND_PORTS + [
        "test_mode and scan_en are held at 0, and the SRAMs take their functional ports",
    ],
    "bist": ["memory self-test, started over SPI"] + CLOCKS_AND_PORTS + [
        "test_mode and scan_en are held at 0, and the SRAMs take their BIST ports (A_BIST_EN at 1)",
    ],
    "shift": [
        "scan test, shift and capture cycles",
        "clk runs at 25 MHz (40 ns) and clocks every flop through the clock muxes; no other clock is defined",
        "test_mode is held at 1, and scan_en is left free so that shift (1) and capture (0) are both timed",
        "every input, vid_clk and spi_sclk included, changes 0 to 10 ns after the rising edge of clk, and the",
        "  tester samples every output with 10 ns of setup and 0 ns of hold against the next rising edge",
        "scan_in[3:0] enter on vid_d[3:0] and scan_out[3:0] leave on rpt_d[3:0]",
        "every input is driven by an sg13g2_buf_4 and every output drives 10 pF",
        "the crossing exceptions of func and bist do not apply",
        "rst_n is held high while clk runs and changes only while clk is stopped",
    ],
}


def note(mode, source):
    lines = [f"# Grodno constraints, mode {mode}: {NOTES[mode][0]}",
             f"# written by scripts/handoff_sdc.py from {source}; grodno_common.sdc holds what the modes share",
             "# what this mode assumes at the pins:"]
    lines += [f"#   {line}" for line in NOTES[mode][1:]]
    return "\n".join(lines) + "\n\n"


def main():
    parser = argparse.ArgumentParser(description="one SDC for each mode from the project's constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--constraints", default="constraints", help="folder of the mode files and grodno.sdc")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--without-driving-cell", action="store_true",
                        help="leave out set_driving_cell, for the timing models")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.constraints, "grodno.sdc")) as file:
        common = file.read()
    if args.without_driving_cell:
        common, removed = re.subn(r"^[ \t]*set_driving_cell\b.*\n", "", common, flags=re.M)
        if removed == 0 or "set_driving_cell" in common:
            print(f"handoff_sdc: {COMMON} has no set_driving_cell line that can be left out")
            return 1
    origin = f"{COMMON}, without set_driving_cell for the timing models" if args.without_driving_cell else COMMON
    with open(os.path.join(args.out, "grodno_common.sdc"), "w") as file:
        file.write(f"# written by scripts/handoff_sdc.py from {origin}\n\n" + common)

    for mode in args.modes:
        path = os.path.join(args.constraints, f"{mode}.sdc")
        with open(path) as file:
            text = file.read()
        text, found = re.subn(rf"^source {re.escape(COMMON)}$",
                              "source [file join [file dirname [info script]] grodno_common.sdc]", text, flags=re.M)
        if found != 1:
            print(f"handoff_sdc: {path} sources {COMMON} {found} times, expected once")
            return 1
        with open(os.path.join(args.out, f"grodno_{mode}.sdc"), "w") as file:
            file.write(note(mode, path) + text)
    print(f"handoff_sdc: {', '.join(args.modes)} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
