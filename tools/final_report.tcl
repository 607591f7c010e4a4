source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# the pad pins meet their bond pads by overlap with no wire, which only the timing extraction lets pass
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 1 -format end -digits 3

# report port against the forwarded clock
report_checks -path_delay max -to [get_ports {rpt_d[*] rpt_valid}] -format full_clock_expanded -digits 3
report_checks -path_delay min -to [get_ports {rpt_d[*] rpt_valid}] -format full_clock_expanded -digits 3
report_design_area
