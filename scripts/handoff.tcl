# hand-off views of the final layout: netlist, SPEF, SDC, abstract LEF and a slow-corner Liberty model
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(HANDOFF_DIR)
set macros {512x64 512x16 256x48 512x32}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros {
  read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty flow/views/bondpad_70x70.lib
foreach macro $macros {
  read_liberty $sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}

read_def $::env(FINAL_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# parasitics from the platform's extraction rules
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/grodno.spef

write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000} $out/grodno.v
write_sdc $out/grodno.sdc
write_abstract_lef $out/grodno.lef
write_timing_model -library_name grodno_slow $out/grodno_slow.lib
