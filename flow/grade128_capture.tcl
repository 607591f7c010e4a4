# capture registers at the macros' data pins: the flop behind each data pin goes just outside the macro's edge at
# that pin, ahead of legalization, and its net keeps no buffer, so that a read path is the macro's access, one
# short wire and the flop's setup. Buffers that the timing-driven placement put between the two are taken out
# first. The scan chains are stitched afterwards by location, as in the base.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(24 * $dbu)}]

proc capture_loads {net skip} {
  lmap load [$net getITerms] { expr {$load eq $skip || ![$load isInputSignal] ? [continue] : $load} }
}

proc capture_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# the flop's D pin behind a chain of single-load buffers and inverter pairs, and the chain's cells
proc capture_chain {iterm} {
  set chain {}
  set inverted 0
  set net [$iterm getNet]
  while 1 {
    set loads [capture_loads $net $iterm]
    if {[llength $loads] != 1} { return {} }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
      if {$inverted || [[$load getMTerm] getName] ne "D"} { return {} }
      return [list $load $chain]
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return {}
    }
    lappend chain $inst
    set iterm [capture_output $inst]
    if {$iterm eq "NULL"} { return {} }
    set net [$iterm getNet]
  }
}

set moved 0
set removed 0
set nets {}
set macros [lmap inst [$block getInsts] { expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? $inst : [continue]} }]
foreach macro $macros {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set found [capture_chain $iterm]
    if {$found eq {}} continue
    lassign $found d_pin chain

    foreach inst $chain {
      set out [[capture_output $inst] getNet]
      odb::dbInst_destroy $inst
      if {$out ne [$d_pin getNet]} { odb::dbNet_destroy $out }
      incr removed
    }
    if {[llength $chain]} {
      set old [$d_pin getNet]
      $d_pin disconnect
      $d_pin connect $net
      if {$old ne "NULL" && ![llength [$old getITerms]]} { odb::dbNet_destroy $old }
    }

    # the pin's side of the macro, and a spot just beyond the halo
    set flop [$d_pin getInst]
    lassign [$iterm getAvgXY] located x y
    if {!$located} continue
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
puts "capture: $moved capture registers moved to their macro data pins, $removed buffers taken out, nets kept unbuffered"

source $::env(SCAN_STITCH_TCL)
