#!/usr/bin/env python3
import argparse
import re
import sys

import netlist


def pad_net(design, port, pin):
    for name, (master, pins) in design.cells.items():
        if master.startswith("sg13g2_IOPad") and pins.get("pad") == port:
            return pins[pin]
    raise LookupError("no pad on " + port)


def next_element(design, net, inverted):
    """The scan flop or lockup latch that takes net as its scan input, through buffers and inverters."""
    found = []
    queue = [(net, inverted)]
    while queue:
        net, inverted = queue.pop()
        for name, pin in design.loads.get(net, []):
            master = design.cells[name][0]
            if netlist.is_flop(master) and pin == "SCD":
                found.append((name, inverted))
            elif netlist.is_latch(master) and pin == "D" and name.startswith("scan_lockup"):
                found.append((name, inverted))
            elif netlist.is_buffer(master) and pin == "A":
                queue.append((design.cells[name][1]["X"], inverted))
            elif netlist.is_inverter(master) and pin == "A":
                queue.append((design.cells[name][1]["Y"], not inverted))
    return found


def trace(design, chain):
    net = pad_net(design, "vid_d[%d]" % chain, "p2c")
    tail_net = pad_net(design, "rpt_d[%d]" % chain, "c2p")
    tail = design.drivers.get(tail_net, (None, None))[0]
    while tail and (netlist.is_buffer(design.cells[tail][0]) or netlist.is_inverter(design.cells[tail][0])):
        tail = design.drivers.get(design.cells[tail][1]["A"], (None, None))[0]
    elements = []
    inverted = False
    seen = set()
    while True:
        found = next_element(design, net, inverted)
        if len(found) != 1:
            where = elements[-1][0] if elements else "vid_d[%d]" % chain
            raise RuntimeError("chain %d: %d scan loads after %s" % (chain, len(found), where))
        name, inverted = found[0]
        if name in seen:
            raise RuntimeError("chain %d: loop at %s" % (chain, name))
        seen.add(name)
        elements.append((name, design.cells[name][0], inverted))
        net = design.cells[name][1]["Q"]
        if name == tail:
            break
    return elements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = netlist.Netlist(args.netlist)
    design.index(netlist.output_pins)
    chained = set()
    with open(args.out, "w") as out:
        for chain in range(args.chains):
            elements = trace(design, chain)
            chained.update(element[0] for element in elements)
            flops = [e for e in elements if netlist.is_flop(e[1])]
            latches = len(elements) - len(flops)
            inverted = elements[-1][2]
            out.write("chain %d flops %d latches %d inverted %d\n" % (chain, len(flops), latches, inverted))
            print("chain %d: %d flops, %d lockup latches, %s from vid_d[%d] to rpt_d[%d]" %
                  (chain, len(flops), latches, "inverted" if inverted else "not inverted", chain, chain))

    # only the spare flops stay out of the chains
    spares = []
    unchained = []
    for name, (master, pins) in design.cells.items():
        if name in chained or not netlist.is_flop(master) or "SCD" not in pins:
            continue
        (spares if re.match(r"spare_\d+_flop$", name) else unchained).append(name)
    if unchained:
        raise RuntimeError("%d scan flops on no chain: %s" % (len(unchained), ", ".join(sorted(unchained)[:5])))
    print("%d spare flops on no chain, every other scan flop on a chain" % len(spares))


if __name__ == "__main__":
    sys.exit(main())
