# clock tree: gates moved to their loads, then one tree from the clock pads, balanced through the gates
export PRE_CTS_TCL = $(PROJECT)/flow/clock_tree.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.15

# timing repair after the tree, at both corners, with the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/tools/post_cts.tcl
export TIMING_SDC = $(PROJECT)/constraints/func_flow.sdc
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/global_route.tcl

# fill cells without decaps, which break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# repair on the routed and extracted design keeps this much in hand for the sign-off extraction (ns, %)
export ECO_SETUP_MARGIN = 0.6
export ECO_HOLD_MARGIN = 0.05
export ECO_LIMIT_MARGIN = 15
