set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the analog keep-out at the north-east core corner; the spare cells follow it
set size [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set x0 [expr {[$core xMax] - $size}]
set y0 [expr {[$core yMax] - $size}]
set x1 [$core xMax]
set y1 [$core yMax]

# placement: a hard blockage over rows that stay whole
odb::dbBlockage_create $block $x0 $y0 $x1 $y1

# routing and grid: an obstruction on every routing layer
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
}
puts [format "keepout: %.2f %.2f %.2f %.2f" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
  [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
source [file join [file dirname [info script]] spares.tcl]
