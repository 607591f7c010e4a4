# capture registers at the macros' data pins: the flop that a data pin drives alone goes just outside the macro's
# edge at that pin, ahead of legalization, and the net keeps no buffer, so that a read path is the macro's access,
# one short wire and the flop's setup. The scan chains are stitched afterwards by location, as in the base.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(24 * $dbu)}]

set moved 0
set nets {}
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [lmap load [$net getITerms] { expr {$load eq $iterm ? [continue] : $load} }]
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"} continue
    set flop [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_s?df} [[$flop getMaster] getName]] || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue

    # the pin's side of the macro, and a spot just beyond the halo
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set width [[$flop getMaster] getWidth]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set spot_y [expr {[$box yMin] - $gap - [[$flop getMaster] getHeight]}]
    } else {
      set spot_y [expr {[$box yMax] + $gap}]
    }
    $flop setLocation [expr {$x - $width / 2}] $spot_y
    $flop setPlacementStatus PLACED
    lappend nets [$net getName]
    incr moved
  }
}
set_dont_touch [get_nets $nets]
puts "capture: $moved capture registers moved to their macro data pins, their nets kept unbuffered"

source $::env(SCAN_STITCH_TCL)
