set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/sg13g2_io.lef
read_lef $platform/bondpad_70x70.lef
foreach macro {512x64 512x16 256x48 512x32} {
  read_lef $sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(CHECK_DEF)

# pads without logic and fill cells carry no function
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    set name [$cell getName]
    if {[string match bondpad_* $name] || [string match sg13g2_Corner $name] || [string match sg13g2_Filler* $name]
        || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
