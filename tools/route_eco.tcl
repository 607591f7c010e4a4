# one mode a session: ECO_FROM, ECO_SDC and ECO_TO name the database in, the constraints and the database out
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_FROM)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# in scan test rst_n is static, and delay on it for removal in shift would break its recovery bound in func,
# so the shift round leaves that input alone
if {[info exists ::env(ECO_STATIC_INPUTS)] && $::env(ECO_STATIC_INPUTS) ne ""} {
  set_false_path -hold -from [get_ports $::env(ECO_STATIC_INPUTS)]
}

# the pad nets drive the board's load, which no repair can mend; the router's repair of limits also
# stops with an internal error (an index out of bounds among buffer sites) when it tries them
set pad_nets [get_nets -of_objects [get_ports *]]
set_dont_touch $pad_nets

# the pad pins meet their bond pads by overlap with no wire, which the extraction takes for opens
set extraction [list -ext_model_file $::env(RCX_RULES) -for_timing]

extract_parasitics {*}$extraction
puts "eco: [file tail $::env(ECO_SDC)] before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# the last misses, routed and extracted again round by round; bad rounds are undone. Sign-off extracts its
# slow corner with 12% more capacitance than this extraction, which the margins allow for. Limits are
# repaired in the first session alone and in one round: a later round of that repair, which changes few cells,
# stopped with the internal error above (the second round after an undone first one, in the 115.2 MHz layout of
# base revision 0x12). The limits stage repairs what is left.
set limits [list -design_args [list -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)]]
set rounds 1
if {![info exists ::env(ECO_LIMITS)] || !$::env(ECO_LIMITS)} {
  set limits -skip_design
  set rounds 2
}
repair_routed_timing -rounds $rounds -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  {*}$limits -extract_args $extraction -route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt]

extract_parasitics {*}$extraction
puts "eco: [file tail $::env(ECO_SDC)] after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the supply nets are among the port nets, and fill cells placed later must still join them
unset_dont_touch $pad_nets
write_db $::env(RESULTS_DIR)/$::env(ECO_TO)
