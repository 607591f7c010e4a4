#!/usr/bin/env python3
import argparse
import collections
import sys

import netlist
import pending


def clock_source(design, net):
    """The first cell above net on its clock path that is not a buffer or an inverter."""
    for _ in range(200):
        driver = design.drivers.get(net)
        if driver is None:
            return None, net
        name, pin = driver
        master, pins = design.cells[name]
        if netlist.is_buffer(master) or netlist.is_inverter(master):
            net = pins["A"]
            continue
        return name, net
    raise RuntimeError("clock path above %s does not end" % net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--source", required=True, help="what the netlist is, for the figure")
    parser.add_argument("--min-percent", type=float, default=92.0)
    args = parser.parse_args()

    name = "own_clock_gating"
    try:
        design = netlist.Netlist(args.netlist)
        design.index(netlist.output_pins)
    except (OSError, ValueError) as error:
        print("CHECK clock_gating: FAIL did not run: %s" % error)
        pending.update(name, "clock gating did not run: %s" % error)
        return 1

    flops = 0
    gated = 0
    latches = 0
    ungated = collections.Counter()
    for cell, (master, pins) in design.cells.items():
        if netlist.is_latch(master):
            latches += 1
        if not netlist.is_flop(master):
            continue
        flops += 1
        source, net = clock_source(design, pins["CLK"])
        if source is not None and netlist.is_clock_gate(design.cells[source][0]):
            gated += 1
        else:
            where = source if source is not None else "port or undriven net " + net
            ungated[where] += 1

    if flops == 0:
        print("CHECK clock_gating: FAIL no flops found in %s" % args.netlist)
        pending.update(name, "clock gating found no flops in %s" % args.source)
        return 1
    print("flops %d, behind a clock gate %d, latches %d (not flops, not counted)" % (flops, gated, latches))
    print("ungated flops by the first cell above their clock pin:")
    for where, count in ungated.most_common():
        print("  %6d  %s" % (count, where))
    share = 100.0 * gated / flops
    figure = "%.2f%% of %d flops behind a clock gate (limit %g%%, %s)" % (share, flops, args.min_percent,
                                                                           args.source)
    ok = share >= args.min_percent
    print("CHECK clock_gating: %s %s" % ("PASS" if ok else "FAIL", figure))
    if ok:
        pending.clear(name)
        return 0
    pending.update(name, "clock gating " + figure)
    return 1


if __name__ == "__main__":
    sys.exit(main())
