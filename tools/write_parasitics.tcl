# a database's netlist and its extraction, for timing in a session of its own
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PARASITICS_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
file mkdir [file dirname $::env(PARASITICS_OUT)]
write_verilog $::env(PARASITICS_OUT).v
write_spef $::env(PARASITICS_OUT).spef
