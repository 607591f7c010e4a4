set mode bist
source constraints/grade128/grodno.sdc

# memory test runs with the test pins low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the macros take their BIST ports
set_case_analysis 1 [get_pins *.u_macro/A_BIST_EN]
