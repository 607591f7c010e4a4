set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro {512x64 512x16 256x48 512x32} { read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# the changed nets and the cells on them, framed with a margin
set margin 12.0
set left 1e9
set bottom 1e9
set right -1e9
set top -1e9
foreach name $::env(LAYOUT_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "picture: no net $name" }
  select -type Net -name $name -highlight 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set left [expr {min($left, [$box xMin] / 1000.0)}]
    set bottom [expr {min($bottom, [$box yMin] / 1000.0)}]
    set right [expr {max($right, [$box xMax] / 1000.0)}]
    set top [expr {max($top, [$box yMax] / 1000.0)}]
    select -type Inst -name [[$iterm getInst] getName] -highlight 1
  }
}

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]] \
  -width 900 $::env(LAYOUT_PNG)
exit
