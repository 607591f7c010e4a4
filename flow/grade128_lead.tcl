# macro clock lead: after the tree and a first repair, each macro's clock pin moves up its own branch of the
# tree, to the net with the same edge whose arrival gives the best of its read paths and the paths into its pins
# at the slow corner. The branch's clock gate bounds the climb, so every macro stays gated as before; buffers
# left without a load are removed, and the repair runs again for the paths into the macros.
source $::env(CTS_REPAIR_TCL)
set block [ord::get_db_block]

proc lead_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

# nets above the pin's own with the same number of inversions, each driven by a tree buffer: the clock gate's
# own output is too weak for a macro's pin
proc lead_candidates {net} {
  set nets [list $net]
  set inverted 0
  while 1 {
    set driver [lead_driver $net]
    if {$driver eq {}} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} break
    set above [lead_driver $net]
    if {$above eq {} || ![regexp {^sg13g2_(buf|inv)_} [[[$above getInst] getMaster] getName]]} break
    if {!$inverted} { lappend nets $net }
  }
  return $nets
}

proc lead_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

proc lead_slack {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} { return 1e9 }
  expr {[[lindex $paths 0] slack] * 1e9}
}

# the macro's functional and BIST clock pins move together: the read data's arcs start at A_CLK alone, and the
# macro switches between the two by A_BIST_EN, so they must stay one edge
proc lead_move {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
}

# clock buffers whose output no longer drives anything, up the branch
proc lead_prune {net} {
  set removed 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    if {[lead_loads $net]} break
    set driver [lead_driver $net]
    if {$driver eq {}} break
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} break
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
  return $removed
}

set macros {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { lappend macros $inst }
}

set removed 0
foreach inst $macros {
  set name [$inst getName]
  set clock_pin [$inst findITerm A_CLK]
  set clock_pins [list $clock_pin [$inst findITerm A_BIST_CLK]]
  set home [$clock_pin getNet]
  set bist_home [[lindex $clock_pins 1] getNet]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != A_CLK && name != A_BIST_CLK"]

  set sta_pin [get_pins $name/A_CLK]
  set start [get_property $sta_pin arrival_max_rise]

  # a net whose wire to the macro would slow the clock edge past the bound, or whose buffer would then drive more
  # pins than the fanout limit, is passed over
  set best {}
  set level 0
  foreach net [lead_candidates $home] {
    lead_move $clock_pins $net
    set read [lead_slack -from $outputs]
    set pins [lead_slack -to $inputs]
    set slew [get_property $sta_pin slew_max_rise]
    set loads [lead_loads $net]
    set score [expr {min($read, $pins)}]
    puts [format "lead: %s level %d net %s read %.3f pins %.3f slew %.3f loads %d" $name $level [$net getName] $read $pins \
      $slew $loads]
    if {$slew <= $::env(LEAD_MAX_SLEW) && $loads <= $::env(LEAD_MAX_FANOUT) && ($best eq {} || $score > [lindex $best 1])} {
      set best [list $net $score $level]
    }
    incr level
  }
  lassign $best net score level
  lead_move $clock_pins $net
  incr removed [lead_prune $home]
  if {$bist_home ne $home} { incr removed [lead_prune $bist_home] }
  set lead [expr {$start - [get_property $sta_pin arrival_max_rise]}]
  puts [format "lead: %s on %s, %d levels up, clock %.3f ns earlier" $name [$net getName] $level $lead]
}
puts "lead: $removed clock buffers removed"
estimate_parasitics -placement

source $::env(CTS_REPAIR_TCL)
