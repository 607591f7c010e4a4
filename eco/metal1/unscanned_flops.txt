# flops that this metal revision leaves off the scan chains, one 'INSTANCE reason' a line, with the instance
# named as in the netlist without the Verilog escape (e.g. spare_012_flop holds the new mode bit, not scanned)
# metal revision 1 adds no flop
