set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro {512x64 512x16 256x48 512x32} { read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef }
read_def $::env(FILL_DEF)

# the fill squares of the GDS as shapes of one grounded net, which the extraction counts as ground: each
# square then adds the most capacitance that it can add, since a floating square adds it in series with its
# own capacitance to the rest
set block [ord::get_db_block]
if {[info exists ::env(FILL_SHAPES)]} {
  set tech [ord::get_db_tech]
  set net [odb::dbNet_create $block metal_fill]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
  set squares 0
  set channel [open $::env(FILL_SHAPES)]
  while {[gets $channel line] >= 0} {
    lassign $line name x0 y0 x1 y1
    if {![info exists layers($name)]} {
      set layers($name) [$tech findLayer $name]
    }
    odb::dbSBox_create $wire $layers($name) [expr {round($x0 * $scale)}] [expr {round($y0 * $scale)}] \
      [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] STRIPE
    incr squares
  }
  close $channel
  puts "fill_extract: $squares fill squares on net metal_fill"
}

# the kit's extraction rules and the cut resistance of its technology LEF, as sign-off extracts
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(FILL_SPEF)
