#!/usr/bin/env python3
"""Deliberately broken copies of a netlist, on which the project's own checks must fail."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist  # noqa: E402


def escaped(name):
    return ("\\" + name + " ") if re.search(r"[^\w]", name) else name


def tie_low(design):
    for name, (master, pins) in design.cells.items():
        if master == "sg13g2_tielo" and "L_LO" in pins:
            return pins["L_LO"]
    raise LookupError("no tie-low cell")


def pad_net(design, port, pin):
    for master, pins in design.cells.values():
        if master.startswith("sg13g2_IOPad") and pins.get("pad") == port:
            return pins[pin]
    raise LookupError("no pad on " + port)


def reconnect(text, cell, pin, net):
    """Connect one pin of one cell to another net."""
    start = text.index(" %s (" % escaped(cell))
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(r"\.%s\((\\\S+\s|[^()\s]+)\s*\)" % pin, ".%s(%s)" % (pin, escaped(net)), statement)
    if count != 1:
        raise LookupError("%s/%s not found" % (cell, pin))
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", required=True, choices=["scan_enable", "stuck_read", "cut_output", "idle_select"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    design = netlist.Netlist(args.netlist)
    design.index(netlist.output_pins)
    if args.fault == "scan_enable":
        # one scan flop loads its functional input while the chains shift
        cell = sorted(name for name, (master, _) in design.cells.items()
                      if netlist.is_flop(master) and "u_moment_acc" in name)[100]
        text = reconnect(text, cell, "SCE", tie_low(design))
        what = "%s/SCE tied low" % cell
    elif args.fault == "stuck_read":
        # bit 0 of u_mt's read data reaches its capture register as a constant 0
        match = re.search(r"u_core\.u_labeler\.u_mt\.u_macro\s+\((.*?)\);", text, re.S)
        dout = re.search(r"\.A_DOUT\(\{(.*?)\}\)", match.group(1), re.S)
        net = netlist.clean(dout.group(1).split(",")[-1])
        low = tie_low(design)
        for cell, pin in design.loads.get(net, []):
            text = reconnect(text, cell, pin, low)
        what = "u_mt A_DOUT[0] (%s) replaced by a constant 0 at %d loads" % (net, len(design.loads.get(net, [])))
    elif args.fault == "cut_output":
        cell = next(name for name, (master, pins) in design.cells.items()
                    if master.startswith("sg13g2_IOPadOut") and pins.get("pad") == "rpt_valid")
        text = reconnect(text, cell, "c2p", "rpt_valid_cut")
        what = "rpt_valid pad input left undriven"
    else:
        # u_mt is selected on every rising spi_sclk, so host polling selects it while idle
        text = reconnect(text, "u_core.u_labeler.u_mt.u_macro", "A_MEN", pad_net(design, "spi_sclk", "p2c"))
        what = "u_mt A_MEN driven from spi_sclk"
    open(args.out, "w").write(text)
    print("%s: %s" % (args.out, what))


if __name__ == "__main__":
    sys.exit(main())
