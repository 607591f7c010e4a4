set mode shift
source constraints/grade128/grodno.sdc

# scan test clocks every register from clk through the clock muxes; scan_en stays free so that capture is timed too
set_case_analysis 1 [get_ports test_mode]

# the tester holds rst_n high through every shift and capture cycle and changes it only while clk is stopped,
# at least one shift period from an edge, so rst_n has no recovery or removal relation to clk in this mode.
# The reset tree behind the bypass muxes is the one that func times for recovery within 7.8125 ns.
set_case_analysis 1 [get_ports rst_n]
