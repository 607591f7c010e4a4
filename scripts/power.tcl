set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {512x64 512x16 256x48 512x32}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros { read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef }

# typical corner
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro $macros { read_liberty $sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_typ_1p20V_25C.lib }

read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# parasitics: extracted where a SPEF is given, else estimated from placement
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "POWER parasitics spef $::env(CHECK_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "POWER parasitics estimated from placement"
}

read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_SAIF)
report_activity_annotation
report_power -digits 6

# every instance's power and master, for the split by clock-network level
report_power -instances [get_cells *] -digits 9 > $::env(CHECK_INSTANCES)
set masters [open $::env(CHECK_MASTERS) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $masters "[$inst getName] [[$inst getMaster] getName]"
}
close $masters
puts "POWER instances [llength [get_cells *]]"
