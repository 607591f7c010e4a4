set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set threads [lindex $argv 2]
set sources [lrange $argv 3 end]

set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $threads

# libraries, the standard cells first because they set the time unit
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {512x64 512x16 256x48 512x32} {
  read_liberty $sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}

# wires from the technology, not the library's wire load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# pads are instantiated only; the clock gates only by the wrapper
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dllrq_1 sg13g2_antennanp}

read_rtl -top grodno {*}$sources

# registers keep their names and polarity for the equivalence check, and the scan flop swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

read_sdc -read_dir [file dirname $sdc] $sdc

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
write_netlist $out_dir/grodno.v
