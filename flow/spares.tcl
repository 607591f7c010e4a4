set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# a cluster fills three rows, bottom to top; each tie cell is followed by the cells whose inputs it holds low.
# The flop is clocked by the cluster's clock gate, whose clock and enables are tied low like every other spare
# input, so that the flop's clock pin is driven by a cell and a change of metal can give the gate a clock.
set ::spare_rows {
  {tielo_0 sg13g2_tielo flop sg13g2_sdfrbpq_1 mux sg13g2_mux2_1 tiehi sg13g2_tiehi}
  {tielo_1 sg13g2_tielo clock_gate sg13g2_slgcp_1 buf sg13g2_buf_8 delay sg13g2_dlygate4sd3_1 xor sg13g2_xor2_1}
  {tielo_2 sg13g2_tielo nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
   tielo_3 sg13g2_tielo inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1}
}

# free spans of each row height, rows as cut around the macros, less the placement blockages
# hook scripts run inside a procedure, so what the procedures below share is global
set ::spans {}
set ::orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set ::row_height [$site getHeight]
  set ::site_width [$site getWidth]
  dict lappend ::spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set ::orients [$box yMin] [$row getOrient]
}
set row_height $::row_height

proc span_cut {intervals x0 x1} {
  set kept {}
  foreach interval $intervals {
    lassign $interval a b
    if {$b <= $x0 || $a >= $x1} {
      lappend kept $interval
      continue
    }
    if {$a < $x0} { lappend kept [list $a $x0] }
    if {$b > $x1} { lappend kept [list $x1 $b] }
  }
  return $kept
}

proc block_area {x0 y0 x1 y1} {
  foreach y [dict keys $::spans] {
    if {$y >= $y1 || $y + $::row_height <= $y0} continue
    dict set ::spans $y [span_cut [dict get $::spans $y] $x0 $x1]
  }
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  block_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the lowest-left legal spot of a given width over a given number of rows, nearest a point
proc nearest_spot {px py width rows} {
  set spans $::spans
  set row_height $::row_height
  set site_width $::site_width
  set best {}
  set best_distance inf
  set heights [lsort -integer [dict keys $spans]]
  for {set index 0} {$index + $rows <= [llength $heights]} {incr index} {
    set y [lindex $heights $index]
    if {[lindex $heights [expr {$index + $rows - 1}]] != $y + ($rows - 1) * $row_height} continue
    set dy [expr {abs($y + $rows * $row_height / 2.0 - $py)}]
    if {$dy >= $best_distance} continue
    set common [dict get $spans $y]
    for {set r 1} {$r < $rows} {incr r} {
      set next {}
      foreach a $common {
        foreach b [dict get $spans [lindex $heights [expr {$index + $r}]]] {
          set lo [expr {max([lindex $a 0], [lindex $b 0])}]
          set hi [expr {min([lindex $a 1], [lindex $b 1])}]
          if {$hi > $lo} { lappend next [list $lo $hi] }
        }
      }
      set common $next
    }
    foreach interval $common {
      lassign $interval lo hi
      if {$hi - $lo < $width} continue
      set x [expr {min(max($px - $width / 2.0, $lo), $hi - $width)}]
      set x [expr {$lo + int(($x - $lo) / $site_width) * $site_width}]
      set distance [expr {abs($x + $width / 2.0 - $px) + $dy}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y]
      }
    }
  }
  return [list $best $best_distance]
}

proc place_fixed {inst x y} {
  $inst setOrient [dict get $::orients $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# coverage: the point of a free row, sampled every 10 um in every third row, that lies farthest (Manhattan) from
# the nearest spare of some kind, with the kind's cell centres in a cluster as offsets from its corner
proc farthest_point {clusters} {
  set bucket [expr {200 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set buckets {}
  foreach cluster $clusters {
    lassign $cluster x y
    dict lappend buckets [expr {int($x / $bucket)}],[expr {int($y / $bucket)}] $x $y
  }
  set worst {0 0 0 {}}
  set sample [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set heights [lsort -integer [dict keys $::spans]]
  for {set r 0} {$r < [llength $heights]} {incr r 3} {
    set y [lindex $heights $r]
    set by [expr {int($y / $bucket)}]
    foreach interval [dict get $::spans $y] {
      lassign $interval lo hi
      for {set x $lo} {$x < $hi} {incr x $sample} {
        set bx [expr {int($x / $bucket)}]
        set near {}
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            set key [expr {$bx + $dx}],[expr {$by + $dy}]
            if {[dict exists $buckets $key]} { lappend near {*}[dict get $buckets $key] }
          }
        }
        set far 0
        set far_kind {}
        dict for {kind offsets} $::kind_offsets {
          set nearest inf
          foreach {cx cy} $near {
            foreach offset $offsets {
              set d [expr {abs($cx + [lindex $offset 0] - $x) + abs($cy + [lindex $offset 1] - $y)}]
              if {$d < $nearest} { set nearest $d }
            }
          }
          if {$nearest > $far} {
            set far $nearest
            set far_kind $kind
          }
        }
        if {$far > [lindex $worst 0]} { set worst [list $far $x $y $far_kind] }
      }
    }
  }
  return $worst
}

# cluster width: the longest row, in whole sites; and where each kind's cells sit in a cluster
set cluster_width 0
set ::kind_offsets {}
set row_index 0
foreach row $::spare_rows {
  set width 0
  foreach {role master_name} $row {
    set master [$db findMaster $master_name]
    dict lappend ::kind_offsets $master_name [list [expr {$width + [$master getWidth] / 2.0}] \
      [expr {($row_index + 0.5) * $row_height}]]
    incr width [$master getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
  incr row_index
}

# clusters on a checkerboard lattice, so that every point of the core lies within one step (Manhattan) of one
set core_width [expr {[$core dx]}]
set core_height [expr {[$core dy]}]
set step_target [expr {$::env(SPARE_PITCH) * $dbu}]
set columns [expr {int(ceil(double($core_width) / $step_target))}]
set lines [expr {int(ceil(double($core_height) / $step_target))}]
set step_x [expr {double($core_width) / $columns}]
set step_y [expr {double($core_height) / $lines}]
set reach [expr {$::env(SPARE_REACH) * $dbu}]

# the lattice with points on the core's edges, then clusters where it leaves a hole beside a macro or the
# keep-out, until every sampled point is in reach
set clusters {}
for {set j 0} {$j <= $lines} {incr j} {
  for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
    set px [expr {[$core xMin] + $i * $step_x}]
    set py [expr {[$core yMin] + $j * $step_y}]
    lassign [nearest_spot $px $py $cluster_width 3] spot distance
    # a point deep inside a macro or the keep-out is served by its neighbours
    if {$spot eq {} || $distance > min($step_x, $step_y)} continue
    lassign $spot x y
    block_area $x $y [expr {$x + $cluster_width}] [expr {$y + 3 * $row_height}]
    lappend clusters [list $x $y]
  }
}
while {1} {
  lassign [farthest_point $clusters] distance px py
  if {$distance <= $reach} break
  lassign [nearest_spot $px $py $cluster_width 3] spot
  if {$spot eq {}} { error "spares: no room for a cluster near [expr {$px / $dbu}] [expr {$py / $dbu}]" }
  lassign $spot x y
  block_area $x $y [expr {$x + $cluster_width}] [expr {$y + 3 * $row_height}]
  lappend clusters [list $x $y]
}

# cells and their tie nets
set index 0
foreach cluster $clusters {
  lassign $cluster x0 y0
  set prefix [format "spare_%03d" $index]
  set y $y0
  set tie_net ""
  foreach row $::spare_rows {
    set x $x0
    foreach {role master_name} $row {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      place_fixed $inst $x $y
      incr x [$master getWidth]
      if {$master_name eq "sg13g2_tielo"} {
        set tie_net [odb::dbNet_create $block ${prefix}_[string map {tielo tie} $role]]
        $tie_net setSigType SIGNAL
        [$inst findITerm L_LO] connect $tie_net
        continue
      }
      if {$master_name eq "sg13g2_tiehi"} continue
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || ($master_name eq "sg13g2_sdfrbpq_1" && [$mterm getName] eq "CLK")} continue
        if {[$mterm getSigType] in {POWER GROUND}} continue
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    incr y $row_height
  }
  set clock_net [odb::dbNet_create $block ${prefix}_clock]
  $clock_net setSigType CLOCK
  [[$block findInst ${prefix}_clock_gate] findITerm GCLK] connect $clock_net
  [[$block findInst ${prefix}_flop] findITerm CLK] connect $clock_net
  incr index
}

# no later step may move, resize, remove, buffer or rewire them
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

# the revision's tie pairs, side by side in one row near the host registers
set pair_width 0
set revision_ties {}
for {set bit 0} {$bit < 4} {incr bit} {
  foreach side {lo hi} {
    set inst [$block findInst u_rev_bit${bit}_$side]
    if {$inst eq "NULL"} { error "spares: u_rev_bit${bit}_$side is missing" }
    lappend revision_ties $inst
    incr pair_width [[$inst getMaster] getWidth]
  }
}
lassign $::env(REVISION_TIE_PLACE) rx ry
lassign [nearest_spot [expr {$rx * $dbu}] [expr {$ry * $dbu}] $pair_width 1] spot distance
lassign $spot x y
block_area $x $y [expr {$x + $pair_width}] [expr {$y + $row_height}]
foreach inst $revision_ties {
  place_fixed $inst $x $y
  incr x [[$inst getMaster] getWidth]
}
puts [format "spares: revision ties at %.2f %.2f" [expr {double([lindex $spot 0]) / $dbu}] [expr {double($y) / $dbu}]]

set area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lassign [farthest_point $clusters] distance px py kind
puts [format "spares: %d clusters, %.0f um2, lattice step %.2f x %.2f um, farthest sampled point %.1f um from a %s" \
  [llength $clusters] $area [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] [expr {$distance / $dbu}] $kind]
if {[llength $clusters] != $::env(SPARE_CLUSTERS)} {
  error "spares: placed [llength $clusters] clusters, SPARE_CLUSTERS is $::env(SPARE_CLUSTERS)"
}
