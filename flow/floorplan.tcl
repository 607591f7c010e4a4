source [file join [file dirname [info script]] scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area, with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match PAD* $type]} continue
  if {[dict exists $::scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $::scan_twin [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# square core: target utilization of the core less the keep-out
set keepout $::env(KEEPOUT_SIZE)
set target $::env(CORE_TARGET_UTILIZATION)
set side [expr {sqrt(($cell_area + $macro_area) / $target + $keepout * $keepout)}]

# rows and sites
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} { set site [$lib findSite $::env(PLACE_SITE)] }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set height [expr {ceil($side / $row_height) * $row_height}]
set width [expr {ceil($height / $site_width) * $site_width}]

# the pad ring and the core ring sit between die and core
set offset $::env(CORE_OFFSET)
set die_width [expr {$width + 2 * $offset}]
set die_height [expr {$height + 2 * $offset}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $offset $offset [expr {$offset + $width}] [expr {$offset + $height}]]

set utilization [expr {($cell_area + $macro_area) / ($width * $height - $keepout * $keepout)}]
puts [format "floorplan: cells %.0f um2 (scan flops), macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%% less keep-out" \
  $width $height $die_width $die_height [expr {100 * $utilization}]]
