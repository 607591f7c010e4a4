set mode shift
source constraints/grodno.sdc

# scan test clocks every register from clk through the clock muxes; scan_en stays free so that capture is timed too
set_case_analysis 1 [get_ports test_mode]
