set mode func
source constraints/grade128/grodno.sdc

# functional mode holds the test pins low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the macros take their functional ports
set_case_analysis 0 [get_pins *.u_macro/A_BIST_EN]
