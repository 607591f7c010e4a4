# gates next to their loads: each clock gate goes to the middle of the pins that its output clocks, so that the
# gated nets stay short and a branch gate stands in the middle of its unit group; the tree builder then builds
# and balances the whole network from the clock pads, gates included
set block [ord::get_db_block]

proc load_center {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set box [[$pin getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} { return {} }
  list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# leaf gates first, so that the branch gates above them see where they went
set leaves 0
set branches 0
foreach pass {leaf branch} {
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    if {[$inst isFixed]} continue
    set is_branch [string match *_branch_gate* [$inst getName]]
    if {($pass eq "branch") != $is_branch} continue
    set center [load_center [[$inst findITerm GCLK] getNet]]
    if {$center eq {}} continue
    lassign $center x y
    set box [$inst getBBox]
    $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
    if {$is_branch} { incr branches } else { incr leaves }
  }
}
detailed_placement
puts "clock_tree: $leaves register-group gates and $branches branch gates moved to their loads"

set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)]
