# the 128 MHz speed grade: the base's settings with the grade's netlist and constraints, its capture registers
# placed at the macros' data pins and each macro's clock tapped from the tree ahead of its capture registers'
include $(dir $(DESIGN_CONFIG))config.mk

export SYNTH_NETLIST_FILES = $(PROJECT)/build/grade128/synth/grodno.v
export SDC_FILE = $(PROJECT)/constraints/grade128/func_flow.sdc
export TIMING_SDC = $(PROJECT)/constraints/grade128/func_flow.sdc

# the macros' clock lead after the tree and its first repair; a macro's clock edge stays within 0.45 ns at
# placement, which leaves room under the 0.59 ns limit for routing and the limits stage's 15% margin
export CTS_REPAIR_TCL := $(POST_CTS_TCL)
export LEAD_MAX_SLEW = 0.45
# the Liberty fanout limit of the clock buffers, which the repair leaves to the tree on clock nets
export LEAD_MAX_FANOUT = 8
export POST_CTS_TCL = $(PROJECT)/flow/grade128_lead.tcl

# capture registers at the macros' data pins ahead of the scan stitch
export SCAN_STITCH_TCL := $(POST_GLOBAL_PLACE_TCL)
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/grade128_capture.tcl

# register clock pins after the limits stage, by the router's extraction at the slow corner. Sign-off holds the
# typical corner to 0.15 ns, and read 0.155 ns there at a pin that the router read at 0.173 ns, so 0.155 ns here
# keeps about 0.01 ns in hand.
export CLOCK_SINK_SLEW = 0.155
