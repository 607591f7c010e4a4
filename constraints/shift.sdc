set mode shift
source constraints/grodno.sdc

# scan test clocks every register from clk through the clock muxes; scan_en stays free so that capture is timed too
set_case_analysis 1 [get_ports test_mode]

# the tester changes rst_n only while clk is stopped, at least one shift period from an edge, so its release
# must reach every reset pin within that period and has no removal relation to the next edge
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
