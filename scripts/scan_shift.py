#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

import pending


def chain_lengths(path):
    lengths = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            lengths[int(words[1])] = (int(words[3]), int(words[7]))
    return lengths


def stitch_lengths(path):
    lengths = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 4 and words[0] == "chain" and words[2] == "length":
            lengths[int(words[1])] = int(words[3])
    return lengths


def chain_orders(path):
    """Flops and lockup latches of each chain from scan input to output, by name without escapes."""
    orders = {}
    chain = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "chain":
            chain = int(words[1])
            orders[chain] = []
        elif len(words) >= 2 and words[0] in ("flop", "lockup") and chain is not None:
            orders[chain].append("%s %s" % (words[0], words[1].replace("\\", "")))
    return orders


def lfsr_bits(seed, count):
    state = seed
    for _ in range(count):
        bit = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
        state = ((state << 1) | bit) & 0xFFFF
        yield bit


def pattern(chain, length):
    bits = [k % 2 for k in range(128)]
    while len(bits) < 128 + 40 * (12 + chain):
        bits += [1] + [0] * (11 + chain)
    bits += list(lfsr_bits(0xACE1 + 977 * chain, length))
    return bits[:length]


def read_word(text):
    """The four scan-out bits of one cycle, chain 0 first, None for an unknown bit; the first ones come from X."""
    text = text.strip()
    if len(text) != 4:
        raise ValueError("response word %r" % text)
    return [int(c) if c in "01" else None for c in reversed(text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--source", required=True, help="what the netlist is, for the figure")
    parser.add_argument("--report", help="the stitch's chain report, whose chains the netlist must hold in order")
    parser.add_argument("--extra", type=int, default=200)
    args = parser.parse_args()

    name = "own_scan_shift"
    try:
        lengths = chain_lengths(args.chains)
        if sorted(lengths) != [0, 1, 2, 3]:
            raise RuntimeError("chain report %s does not list chains 0 to 3" % args.chains)
        if args.report:
            stitched = stitch_lengths(args.report)
            for chain, (length, _) in lengths.items():
                if stitched.get(chain) != length:
                    raise RuntimeError("chain %d has %d flops in the netlist and %s in %s" %
                                       (chain, length, stitched.get(chain), args.report))

            # equal lengths can come from another layout's stitch, so the order must match as well
            traced, listed = chain_orders(args.chains), chain_orders(args.report)
            for chain in sorted(lengths):
                ours, theirs = traced.get(chain, []), listed.get(chain, [])
                if ours != theirs:
                    at = next((i for i, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
                    raise RuntimeError("chain %d differs from %s at element %d: %s in the netlist, %s in the report" % (
                        chain, args.report, at + 1, ours[at] if at < len(ours) else "its end",
                        theirs[at] if at < len(theirs) else "its end"))
        longest = max(n for n, _ in lengths.values())
        shift = longest + args.extra
        cycles = shift + longest + 8
        patterns = [pattern(chain, shift) + [0] * (cycles - shift) for chain in range(4)]
        os.makedirs(args.work, exist_ok=True)
        pattern_file = os.path.join(args.work, "patterns.hex")
        response_file = os.path.join(args.work, "responses.hex")
        with open(pattern_file, "w") as out:
            for cycle in range(cycles):
                out.write("%x\n" % sum(patterns[chain][cycle] << chain for chain in range(4)))
        if os.path.exists(response_file):
            os.remove(response_file)
        log = os.path.join(args.work, "sim.log")
        with open(log, "w") as out:
            command = ["tools/gate_sim.sh", "scan_shift_tb", args.netlist, os.path.join(args.work, "sim"),
                       "sim/scan_shift_tb.sv", "+patterns=" + pattern_file, "+responses=" + response_file,
                       "+cycles=%d" % cycles]
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=1200).returncode
        if status != 0 or not os.path.exists(response_file):
            raise RuntimeError("simulation failed (exit %d), see %s" % (status, log))
        responses = [read_word(line) for line in open(response_file) if line.strip()]
        if len(responses) != cycles:
            raise RuntimeError("%d responses for %d cycles" % (len(responses), cycles))
    except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
        figure = "did not run: %s" % error
        print("CHECK scan_shift: FAIL %s" % figure)
        pending.update(name, "scan shift %s" % figure)
        return 1

    results = []
    ok = True
    for chain in range(4):
        length, inverted = lengths[chain]
        sent = patterns[chain][:shift]
        seen = [word[chain] for word in responses]
        expected = [bit ^ inverted for bit in sent]
        errors = sum(seen[t + length] != expected[t] for t in range(shift))
        delay = None
        for shift_by in range(1, longest + args.extra):
            if all(seen[t + shift_by] == expected[t] for t in range(min(shift, cycles - shift_by))):
                delay = shift_by
                break
        good = errors == 0 and delay == length
        ok = ok and good
        results.append("chain %d %d/%s flops %d errors" % (chain, length, delay, errors))
        print("chain %d: %d flops in the netlist, pattern out after %s cycles, %d of %d bits wrong" %
              (chain, length, delay, errors, shift))
    figure = "%s (%s, %d bits a chain at 25 MHz)" % ("; ".join(results), args.source, shift)
    print("CHECK scan_shift: %s %s" % ("PASS" if ok else "FAIL", figure))
    if ok:
        pending.clear(name)
        return 0
    pending.update(name, "scan shift " + figure)
    return 1


if __name__ == "__main__":
    sys.exit(main())
