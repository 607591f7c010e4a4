#!/usr/bin/env python3
import argparse
import collections
import sys

import netlist

TIES = {"sg13g2_tielo", "sg13g2_tiehi"}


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


def read_unscanned(path):
    """Flops that may stay off the chains, one 'INSTANCE reason' a line."""
    listed = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split(None, 1)
        if not words:
            continue
        if len(words) < 2:
            raise ValueError("%s line %d: %s has no reason" % (path, number, words[0]))
        if words[0] in listed:
            raise ValueError("%s line %d: %s listed twice" % (path, number, words[0]))
        listed[words[0]] = words[1].strip()
    return listed


def idle_spare(design, name, pin_sets):
    """Why a flop is not an unused spare, or None if it is one: every input held by a tie cell, the clock from a
    clock gate that feeds this flop alone and whose every input is held by a tie cell, and no load on any output."""
    outputs = netlist.output_pins(design.cells[name][0])

    def untied(cell, skip):
        master, pins = design.cells[cell]
        found = []
        for pin in sorted(pin_sets[master] - outputs - skip):
            driver = design.drivers.get(pins.get(pin), (None, None))[0]
            if driver is None or design.cells[driver][0] not in TIES:
                found.append("%s/%s" % (cell, pin))
        return found

    master, pins = design.cells[name]
    loaded = [pin for pin in sorted(set(pins) & outputs) if design.loads.get(pins[pin])]
    if loaded:
        return "%s/%s has a load" % (name, loaded[0])
    untied_pins = untied(name, {"CLK"})
    if untied_pins:
        return "%s not held by a tie cell" % untied_pins[0]
    gate = design.drivers.get(pins.get("CLK"), (None, None))[0]
    if gate is None or not netlist.is_clock_gate(design.cells[gate][0]):
        return "%s/CLK not driven by a clock gate" % name
    if design.loads.get(pins["CLK"]) != [(name, "CLK")]:
        return "clock gate %s drives more than %s/CLK" % (gate, name)
    untied_pins = untied(gate, set())
    if untied_pins:
        return "%s not held by a tie cell" % untied_pins[0]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--unscanned", help="flops that may stay off the chains, one 'INSTANCE reason' a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        listed = read_unscanned(args.unscanned) if args.unscanned else {}
        design = netlist.Netlist(args.netlist)
        design.index(netlist.output_pins)
        chained = set()
        lines = []
        for chain in range(args.chains):
            elements = trace(design, chain)
            chained.update(element[0] for element in elements)
            flops = [e for e in elements if netlist.is_flop(e[1])]
            latches = len(elements) - len(flops)
            inverted = elements[-1][2]
            lines.append("chain %d flops %d latches %d inverted %d\n" % (chain, len(flops), latches, inverted))
            lines.extend("  %s %s\n" % ("flop" if netlist.is_flop(master) else "lockup", element)
                         for element, master, _ in elements)
            print("chain %d: %d flops, %d lockup latches, %s from vid_d[%d] to rpt_d[%d]" %
                  (chain, len(flops), latches, "inverted" if inverted else "not inverted", chain, chain))

        # pins of each master as any of its instances connects them, so a pin left open on one instance shows
        pin_sets = collections.defaultdict(set)
        for master, pins in design.cells.values():
            pin_sets[master].update(pins)

        # off the chains: unused spare flops, told by their connections, and the listed flops
        spares = []
        kept_off = []
        unchained = []
        for name, (master, pins) in sorted(design.cells.items()):
            if name in chained or not netlist.is_flop(master):
                continue
            reason = idle_spare(design, name, pin_sets)
            if reason is None:
                spares.append(name)
            elif name in listed:
                kept_off.append(name)
            else:
                unchained.append("%s (%s)" % (name, reason))
        stale = ["%s %s" % (name, "is on a chain" if name in chained else "is an unused spare" if name in spares
                            else "is no flop") for name in sorted(listed) if name not in kept_off]
        for name in kept_off:
            print("off the chains as listed: %s (%s)" % (name, listed[name]))
        if unchained:
            raise RuntimeError("%d flops on no chain that are no unused spare and not in the unscanned list: %s" %
                               (len(unchained), ", ".join(unchained[:5])))
        if stale:
            raise RuntimeError("%d entries of %s need none: %s" % (len(stale), args.unscanned, ", ".join(stale[:5])))
        with open(args.out, "w") as out:
            out.writelines(lines)
    except (OSError, ValueError, LookupError, RuntimeError) as error:
        print("scan chains: FAIL %s" % error)
        return 1
    print("%d unused spare flops and %d listed flops on no chain, every other flop on a chain" %
          (len(spares), len(kept_off)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
