set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc pad_output {port} {
  foreach pin [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inst [$pin getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return [[$inst findITerm p2c] getNet] }
  }
  error "clock_tree: no pad on $port"
}

proc pin_center {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_cell {master name x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  return $cell
}

# inverters on clock nets are copied next to their loads first, so that the net names below stand
repair_clock_inverters

# loads of the core clock: the SRAMs go on their own early taps, the rest is clustered into channels
set root [pad_output clk]
set sram_pins {}
set loads {}
foreach pin [$root getITerms] {
  if {![$pin isInputSignal]} continue
  if {[[[$pin getInst] getMaster] getType] eq "BLOCK"} {
    dict lappend sram_pins [$pin getInst] $pin
  } else {
    lappend loads $pin
  }
}

# channels: k-means on the load positions, seeded by the points farthest apart
set channels $::env(CLOCK_CHANNELS)
set points [lmap pin $loads { pin_center $pin }]
set centers [list [lindex $points 0]]
while {[llength $centers] < $channels} {
  set best -1
  foreach point $points {
    set nearest inf
    foreach center $centers {
      set d [expr {abs([lindex $point 0] - [lindex $center 0]) + abs([lindex $point 1] - [lindex $center 1])}]
      set nearest [expr {min($nearest, $d)}]
    }
    if {$nearest > $best} { set best $nearest; set far $point }
  }
  lappend centers $far
}
for {set round 0} {$round < 30} {incr round} {
  set member {}
  foreach point $points {
    set best inf
    set index 0
    foreach center $centers {
      set d [expr {abs([lindex $point 0] - [lindex $center 0]) + abs([lindex $point 1] - [lindex $center 1])}]
      if {$d < $best} { set best $d; set chosen $index }
      incr index
    }
    lappend member $chosen
  }
  set next {}
  for {set k 0} {$k < $channels} {incr k} {
    set sum_x 0.0; set sum_y 0.0; set count 0
    foreach point $points owner $member {
      if {$owner != $k} continue
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
    lappend next [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : [lindex $centers $k]}]
  }
  set centers $next
}

# root buffer at the south centre, next to the clock pad
lassign [pin_center [lindex [lmap pin [$root getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0]] pad_x pad_y
set root_x $pad_x
set root_y [expr {[$core yMin] + 10 * $dbu}]
set root_buffer [new_cell sg13g2_buf_16 clock_root $root_x $root_y]
set trunk_root [odb::dbNet_create $block clock_trunk_net]
$trunk_root setSigType CLOCK
foreach pin [$root getITerms] {
  if {[$pin isInputSignal]} { $pin disconnect }
}
[$root_buffer findITerm A] connect $root
[$root_buffer findITerm X] connect $trunk_root

# trunk: a repeater chain up and then across to each channel, every chain with the same number of stages,
# so that the channels are reached at about the same time before their own trees take over
set step [expr {$::env(CLOCK_TRUNK_STEP) * $dbu}]
set stages 1
foreach center $centers {
  lassign $center x y
  set length [expr {abs($y - $root_y) + abs($x - $root_x)}]
  set stages [expr {max($stages, int(ceil($length / $step)))}]
}
set taps {}
set tap_inputs {}
for {set k 0} {$k < $channels} {incr k} {
  lassign [lindex $centers $k] x y
  set rise [expr {abs($y - $root_y)}]
  set length [expr {$rise + abs($x - $root_x)}]
  set net $trunk_root
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $rise} {
      set at_x $root_x
      set at_y [expr {$root_y + ($y > $root_y ? $along : -$along)}]
    } else {
      set at_x [expr {$root_x + ($x > $root_x ? 1 : -1) * ($along - $rise)}]
      set at_y $y
    }
    set master [expr {$stage == $stages ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    set cell [new_cell $master clock_trunk_${k}_$stage $at_x $at_y]
    set out [odb::dbNet_create $block clock_trunk_net_${k}_$stage]
    $out setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out
    if {$stage == $stages} { lappend tap_inputs $net }
    set net $out
  }
  lappend taps $net
}
foreach pin $loads owner $member {
  $pin connect [lindex $taps $owner]
}

# SRAM clocks hang on the trunk one stage before the nearest channel's tap, ahead of the gates and their trees
dict for {macro pins} $sram_pins {
  lassign [pin_center [lindex $pins 0]] x y
  set best inf
  foreach center $centers input $tap_inputs {
    set d [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
    if {$d < $best} { set best $d; set source $input }
  }
  set name [string map {. _} [$macro getName]]
  set cell [new_cell sg13g2_buf_8 clock_sram_$name $x $y]
  set net [odb::dbNet_create $block clock_sram_net_$name]
  $net setSigType CLOCK
  [$cell findITerm A] connect $source
  [$cell findITerm X] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# every net below the taps that drives sinks gets a tree: gated nets, clock muxes and the report dividers,
# and the video and SPI clocks, which stay local to their pads
set tree_nets {}
set queue [concat $taps [list [pad_output vid_clk] [pad_output spi_sclk]]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net in $tree_nets} continue
  lappend tree_nets $net
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(slgcp|lgcp|mux2|inv|buf|clkbuf)} $master]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
    }
  }
}

# the flow copies clock inverters again before the tree is built, which renames their nets: those stay out
set names {}
foreach net $tree_nets {
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver [[[$pin getInst] getMaster] getName] }
  }
  if {![string match sg13g2_inv_* $driver]} { lappend names [$net getName] }
}
puts "clock_tree: $channels channels, $stages trunk stages, [dict size $sram_pins] SRAM taps, [llength $names] nets for trees"
foreach center $centers tap $taps {
  puts [format "clock_tree: channel %s at %.0f %.0f, %d loads" [$tap getName] \
    [expr {[lindex $center 0] / $dbu}] [expr {[lindex $center 1] / $dbu}] [expr {[llength [$tap getITerms]] - 1}]]
}

set ::env(CTS_ARGS) [list -clk_nets $names -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_skew $::env(CTS_MAX_SKEW) -repair_clock_nets]
