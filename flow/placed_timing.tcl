set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {512x64 512x16 256x48 512x32}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros { read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef }

# slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros { read_liberty $sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib }

read_def $::env(PLACED_DEF)
read_sdc $::env(PLACED_SDC_DIR)/$::env(MODE).sdc
source $platform/setRC.tcl
estimate_parasitics -placement

puts "mode $::env(MODE)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst path of each group, then by class
report_checks -path_delay max -group_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 1 -format end -digits 3
set macro_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]
set fields {-format full -digits 3 -fields {fanout cap slew}}
puts "class register"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] {*}$fields
puts "class macro_read"
report_checks -path_delay max -from $macro_outputs {*}$fields
puts "class input"
report_checks -path_delay max -from [all_inputs] {*}$fields
puts "class output"
report_checks -path_delay max -to [all_outputs] {*}$fields

# the forwarded clock gets its latency through its own register and pad only when clocks are propagated,
# here through the unbuilt tree
if {$::env(MODE) ne "shift"} {
  set_propagated_clock [all_clocks]
  puts "class report_port"
  report_checks -path_delay max -to [get_ports {rpt_d[*] rpt_valid}] {*}$fields
  report_checks -path_delay min -to [get_ports {rpt_d[*] rpt_valid}] {*}$fields
}
