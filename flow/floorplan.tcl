source [file join [file dirname [info script]] scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the revision's tie pairs stay as synthesis made them, since a metal change flips a bit between the two cells
set revision_ties [get_cells u_rev_bit*]
if {[llength $revision_ties] != 8} {
  error "floorplan: found [llength $revision_ties] of the eight revision tie cells"
}
set_dont_touch $revision_ties
foreach inst $revision_ties {
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { set_dont_touch $net }
  }
}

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

# the outline is fixed by DIE_AREA and CORE_AREA; the netlist's share of the core less the keep-out is reported
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set keepout $::env(KEEPOUT_SIZE)
set utilization [expr {($cell_area + $macro_area) / ($width * $height - $keepout * $keepout)}]
puts [format "floorplan: cells %.0f um2 (scan flops), macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %s, utilization %.2f%% less keep-out (target %.0f%%)" \
  $width $height $::env(DIE_AREA) [expr {100 * $utilization}] [expr {100 * $::env(CORE_TARGET_UTILIZATION)}]]
