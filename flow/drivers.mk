# drivers of long wires into the macros, after the limits stage: a cell on the worst setup path into a macro input
# whose output edge at the slow corner is slower than DRIVER_MAX_SLEW (ns) is sized up or buffered, as long as the
# hold slack through it stays at DRIVER_HOLD_FLOOR (ns) or, where it was below, does not fall
export DRIVER_MAX_SLEW = 0.3
export DRIVER_HOLD_FLOOR = 0.1
