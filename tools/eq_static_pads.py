#!/usr/bin/env python3
# the equivalence checker holds constants only at ports, and an input pad is a
# box to it, so scan_en and test_mode would reach the core free. this copy
# reads their two pads as wires, so the held values reach the flops behind them.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
pins = ("scan_en", "test_mode")
text = open(source).read()
count = 0
for pin in pins:
    pattern = re.compile(r"sg13g2_IOPadIn\s+\\u_pad_%s\.u_cell\s*\(([^;]*)\);" % pin)
    match = pattern.search(text)
    if match is None:
        sys.exit("eq_static_pads: no input pad for %s in %s" % (pin, source))
    ports = dict(re.findall(r"\.(p2c|pad)\(\s*([^)]*?)\s*\)", match.group(1)))
    if set(ports) != {"p2c", "pad"}:
        sys.exit("eq_static_pads: pad of %s not understood in %s" % (pin, source))
    text = text[:match.start()] + "assign %s = %s;" % (ports["p2c"], ports["pad"]) + text[match.end():]
    count += 1
open(target, "w").write(text)
print("eq_static_pads: %d pads read as wires in %s" % (count, target))
