set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(HANDOFF_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro {512x64 512x16 256x48 512x32} {
  read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]

# physical cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP PAD_SPACER COVER COVER_BUMP} || [string match ENDCAP* $type]
        || [string match sg13g2_decap_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
puts "left out of the timing netlist: [lsort $physical]"

# timing and LVS netlists
write_verilog -remove_cells $physical $out/grodno.v
write_verilog -include_pwr_gnd $out/grodno_lvs.v

# abstract, with each signal port's bond pad as a pin, as the supply ports have theirs
set top [[ord::get_db_tech] findLayer TopMetal2]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  # the clock tree marks clk, vid_clk and spi_sclk as CLOCK nets, which keep their bond pads too
  if {[$net getSigType] in {POWER GROUND}} continue
  set bond_pads [lmap pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$inst getMaster] getType] ne "COVER"} continue
    set inst
  }]
  if {[llength $bond_pads] != 1} {
    error "[$bterm getName] has [llength $bond_pads] bond pads"
  }
  set box [[lindex $bond_pads 0] getBBox]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $top [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
}
write_abstract_lef $out/grodno.lef
