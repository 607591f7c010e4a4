# clock tree: own trunk to each channel, then trees at no more than the fanout limit below it
export PRE_CTS_TCL = $(PROJECT)/flow/clock_tree.tcl
export CLOCK_CHANNELS = 6
export CLOCK_TRUNK_STEP = 400
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.15
export SRAM_CLOCK_LEAD = 0.4
export CLOCK_DELAY_CELL = sg13g2_buf_2
export CLOCK_COARSE_DELAY_CELL = sg13g2_dlygate4sd1_1
export CLOCK_BALANCE_ROUNDS = 12

# timing repair after the tree, at both corners, with the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/tools/post_cts.tcl
export PROJECT_FLOW = $(PROJECT)/flow
export TIMING_SDC = $(PROJECT)/constraints/func.sdc
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/global_route.tcl

# fill cells without decaps, which break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# repair on the routed and extracted design keeps this much in hand for the sign-off extraction (ns, %)
export ECO_SETUP_MARGIN = 0.4
export ECO_HOLD_MARGIN = 0.05
export ECO_LIMIT_MARGIN = 10
