source [file join [file dirname [info script]] scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set scan_masters [dict values $::scan_twin]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return NULL
}

proc pad_net {port pin} {
  set block [ord::get_db_block]
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$term getInst] getMaster] getName]]} {
      return [[[$term getInst] findITerm $pin] getNet]
    }
  }
  error "scan_stitch: no pad on $port"
}

# clock domain: the clock mux, divider or pad that the clock pin is traced back to, and its polarity
proc domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inverted 0
  while {1} {
    set pin [driver $net]
    if {$pin eq "NULL"} { return "[$net getName]/$inverted" }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$inst getName]/$inverted"
    }
  }
}

# scan flops, with each synchronizer's first stage held to its second
set flops {}
foreach inst [$block getInsts] {
  # spare flops stay out of the chains until a metal change uses them
  if {[[$inst getMaster] getName] in $scan_masters && ![string match spare_* [$inst getName]]} { lappend flops $inst }
}
set follower {}
foreach flop $flops {
  if {![string match *meta* [$flop getName]]} continue
  foreach pin [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$pin getMTerm] getName] eq "D" && [[[$pin getInst] getMaster] getName] in $scan_masters} {
      dict set follower $flop [$pin getInst]
    }
  }
}
set second_stages [dict values $follower]

# units by domain: a flop alone or a synchronizer pair
set units {}
foreach flop $flops {
  if {$flop in $second_stages} continue
  set unit [list $flop]
  if {[dict exists $follower $flop]} { lappend unit [dict get $follower $flop] }
  dict lappend units [domain $flop] $unit
}

# the report registers end the chains, chain i on the one that drives rpt_d[i], so that no mux is needed
set report_domain ""
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set inst [[driver [pad_net rpt_d\[$chain\] c2p]] getInst]
  while {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    set inst [[driver [[$inst findITerm A] getNet]] getInst]
  }
  if {[[$inst getMaster] getName] ni $scan_masters} {
    error "scan_stitch: rpt_d\[$chain\] comes from [$inst getName], not from a register"
  }
  set last($chain) $inst
  lappend tails $inst
  set report_domain [domain $inst]
}

# domains: the video domain first, since the chains start at the video pads, then half of the largest (clk),
# the others by their mean x, the other half of clk and the report domain last, so that in func mode every
# change of domain on a chain is either related to clk or a crossing with clk that the constraints already bound
set order {}
dict for {name list} $units {
  set sum 0.0
  foreach unit $list { set sum [expr {$sum + [lindex [center [lindex $unit 0]] 0]}] }
  if {$name ne $report_domain} { lappend order [list $name [expr {$sum / [llength $list]}] [llength $list]] }
}
set largest [lindex [lsort -integer -decreasing -index 2 $order] 0 0]
set order [lmap item [lsort -real -index 1 $order] { lindex $item 0 }]
set westmost [lsearch -inline -glob $order *u_vid_clk_mux*]
if {$westmost eq ""} { error "scan_stitch: no flop is clocked through the video clock mux" }
set rest [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $order $westmost] $largest]
set order [list $westmost]
if {$largest ne $westmost} { lappend order $largest }
lappend order {*}$rest "$largest/second" $report_domain

# serpentine in columns from west to east
proc serpentine {list} {
  set column [expr {round(60.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed [lmap unit $list {
    lassign [center [lindex $unit 0]] x y
    set strip [expr {$x / $column}]
    list $strip [expr {$strip % 2 ? -$y : $y}] $unit
  }]
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc flop_count {list} {
  set count 0
  foreach unit $list { incr count [llength $unit] }
  return $count
}

# split: the largest domain fills each chain to an even share, the others go in quarters or whole
set total [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} { set length($chain) 0; set parts($chain) {} }
foreach name $order {
  if {$name in [list $largest "$largest/second"]} continue
  set list [dict get $units $name]
  if {$name eq $report_domain} {
    set list [lmap unit $list { if {[lindex $unit 0] in $tails} continue; set unit }]
  }
  if {[llength $list] >= 8 * $chains} {
    set list [lsort -integer -index 1 [lmap unit $list { list $unit [lindex [center [lindex $unit 0]] 1] }]]
    set list [lmap item $list { lindex $item 0 }]
    set size [expr {int(ceil(double([llength $list]) / $chains))}]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set piece [lrange $list [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
      dict lappend parts($chain) $name {*}[serpentine $piece]
      incr length($chain) [flop_count $piece]
    }
  } else {
    set shortest 0
    for {set chain 1} {$chain < $chains} {incr chain} {
      if {$length($chain) < $length($shortest)} { set shortest $chain }
    }
    dict lappend parts($shortest) $name {*}[serpentine $list]
    incr length($shortest) [flop_count $list]
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  dict lappend parts($chain) $report_domain [list $last($chain)]
  incr length($chain)
}

# the largest domain in bands from south to north
set share [expr {double($total) / $chains}]
set list [lsort -integer -index 1 [lmap unit [dict get $units $largest] {
  list $unit [lindex [center [lindex $unit 0]] 1] }]]
set list [lmap item $list { lindex $item 0 }]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set want [expr {max(0, round(($chain + 1) * $share) - round($chain * $share) - $length($chain))}]
  set piece {}
  while {[flop_count $piece] < $want && $start < [llength $list]} {
    lappend piece [lindex $list $start]
    incr start
  }
  if {$chain == $chains - 1} { lappend piece {*}[lrange $list $start end] }
  set piece [serpentine $piece]
  set half [expr {[llength $piece] / 2}]
  dict set parts($chain) $largest [lrange $piece 0 [expr {$half - 1}]]
  dict set parts($chain) "$largest/second" [lrange $piece $half end]
  incr length($chain) [flop_count $piece]
}

# stitching, with a lockup latch where the domain changes
set lockup [$db findMaster $::lockup_cell]
set tie [$db findMaster sg13g2_tiehi]
set latches 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous ""
  set net [pad_net vid_d\[$chain\] p2c]
  set sequence {}
  foreach name $order {
    if {![dict exists $parts($chain) $name]} continue
    foreach unit [dict get $parts($chain) $name] {
      foreach flop $unit {
        if {$previous ne "" && [domain $previous] ne [domain $flop]} {
          set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$latches"]
          set high [odb::dbInst_create $block $tie "scan_lockup_tie_${chain}_$latches"]
          set high_net [odb::dbNet_create $block "scan_lockup_high_${chain}_$latches"]
          set out [odb::dbNet_create $block "scan_lockup_q_${chain}_$latches"]
          [$high findITerm L_HI] connect $high_net
          [$latch findITerm RESET_B] connect $high_net
          [$latch findITerm D] connect $net
          [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
          [$latch findITerm Q] connect $out
          lassign [center $previous] x0 y0
          lassign [center $flop] x1 y1
          foreach cell [list $latch $high] {
            $cell setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            $cell setPlacementStatus PLACED
          }
          lappend sequence "lockup [$latch getName]"
          set net $out
          incr latches
        }
        [$flop findITerm SCD] disconnect
        [$flop findITerm SCD] connect $net
        set net [[$flop findITerm Q] getNet]
        lappend sequence "flop [$flop getName] [domain $flop]"
        set previous $flop
      }
    }
  }
  puts $report "chain $chain length [llength [lsearch -all $sequence flop*]] in vid_d\[$chain\] out rpt_d\[$chain\]"
  foreach item $sequence { puts $report "  $item" }
  puts "scan_stitch: chain $chain has [llength [lsearch -all $sequence flop*]] flops"
}
close $report
puts "scan_stitch: $latches lockup latches"

set root [pad_net scan_en p2c]

# buffers and inverters that placement put on scan_en go first, so that the tree is built once, balanced;
# loads that saw scan_en inverted share one inverter
set loads {}
set inverted_loads {}
set nets [list [list $root 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net parity
  set nets [lrange $nets 1 end]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend nets [list [[$inst findITerm X] getNet] $parity]
      odb::dbInst_destroy $inst
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend nets [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
      odb::dbInst_destroy $inst
    } elseif {$parity} {
      lappend inverted_loads $pin
    } else {
      lappend loads $pin
    }
  }
  if {$net ne $root} { odb::dbNet_destroy $net }
}
foreach pin $loads {
  $pin disconnect
  $pin connect $root
}
if {[llength $inverted_loads]} {
  set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_2] scan_en_inverter]
  set inverted [odb::dbNet_create $block scan_en_inverted]
  [$inverter findITerm A] connect $root
  [$inverter findITerm Y] connect $inverted
  lassign [center [[lindex $inverted_loads 0] getInst]] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  foreach pin $inverted_loads {
    $pin disconnect
    $pin connect $inverted
  }
  lappend loads [$inverter findITerm A]
}

# scan_en tree: clusters of at most eight loads by place, a buffer at each centre, level by level
set buffer [$db findMaster sg13g2_buf_4]
set level 0
set buffers 0
while {[llength $loads] > 8} {
  set keyed [lmap pin $loads { lassign [center [$pin getInst]] x y; list $x $y $pin }]
  set columns [expr {int(ceil(sqrt([llength $loads] / 8.0)))}]
  set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
  set keyed [lsort -integer -index 0 $keyed]
  set next {}
  for {set column 0} {$column < $columns} {incr column} {
    set strip [lsort -integer -index 1 [lrange $keyed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set first 0} {$first < [llength $strip]} {incr first 8} {
      set group [lrange $strip $first [expr {$first + 7}]]
      set cell [odb::dbInst_create $block $buffer "scan_en_buffer_${level}_$buffers"]
      set net [odb::dbNet_create $block "scan_en_${level}_$buffers"]
      [$cell findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item x y pin
        $pin disconnect
        $pin connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $root
      lappend next [$cell findITerm A]
      incr buffers
    }
  }
  set loads $next
  incr level
}
puts "scan_stitch: scan_en tree of $buffers buffers in $level levels"
