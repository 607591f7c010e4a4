set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set side [expr {double([$core dx]) / $dbu}]

set site_width 0.48
set row_height 3.78
set halo 20.0
set keepout $::env(KEEPOUT_SIZE)

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  regexp {u_(lb0|lb1|mt|ma0|ma1|tt0|tt1|pf|rf)\.} [$inst getName] -> short
  dict set macros $short $inst
}
if {[dict size $macros] != 9} {
  error "macros.tcl: found [dict size $macros] of the nine macros"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [macro_size [dict get $macros lb0]] wide_width wide_height
lassign [macro_size [dict get $macros tt0]] track_width track_height
lassign [macro_size [dict get $macros pf]] fifo_width fifo_height

# channels between facing pin edges
set label_channel 200.0
set moment_channel 200.0
set track_channel 340.0

# west column: line buffer pair, then the moment pair back to back with u_lb1
set lb1_y [expr {$wide_height + $label_channel}]
set ma0_y [expr {$lb1_y + $wide_height + $halo}]
set ma1_y [expr {$ma0_y + $wide_height + $moment_channel}]

# track table pair at the south-east corner
set tt0_x [expr {$side - $track_width}]
set tt1_y [expr {$track_height + $track_channel}]

# fifos on the north edge, the report queue next to the keep-out
set fifo_y [expr {$side - $fifo_height}]
set rf_x [expr {$side - $keepout - $halo - $fifo_width}]
set pf_x [expr {$rf_x - 2 * $halo - $fifo_width}]

set plan [list \
  lb0 0.0 0.0 MX \
  lb1 0.0 $lb1_y R0 \
  mt [expr {$wide_width + 2 * $halo}] $lb1_y R0 \
  ma0 0.0 $ma0_y MX \
  ma1 0.0 $ma1_y R0 \
  tt0 $tt0_x 0.0 MX \
  tt1 $tt0_x $tt1_y R0 \
  pf $pf_x $fifo_y R0 \
  rf $rf_x $fifo_y R0]

# snap down onto the site and row grid, so that macros at the far edges stay inside the core
foreach {short x y orient} $plan {
  set inst [dict get $macros $short]
  set x [expr {floor($x / $site_width + 1e-6) * $site_width + $core_x}]
  set y [expr {floor($y / $row_height + 1e-6) * $row_height + $core_y}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-4s %-32s %9.2f %9.2f %s" $short [[$inst getMaster] getName] $x $y $orient]
}

# no two macros closer than a halo
set placed [dict values $macros]
foreach first $placed {
  foreach second [lrange $placed [expr {[lsearch $placed $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    if {max($gap_x, $gap_y) < round($halo * $dbu) - 1} {
      error "macros.tcl: [$first getName] and [$second getName] are closer than a halo"
    }
  }
}
