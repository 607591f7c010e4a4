# drivers of long wires into the macros, on the routed database after the limits stage (ECO_FROM, ECO_SDC, ECO_TO).
# A weak cell that drives a long wire is where the metal fill, which the GDS adds and the router's extraction does
# not see, costs most delay: the delay that grounded fill adds to a stage is the driver's resistance times the
# fill's capacitance, and the stage's edge at the slow corner, its resistance times the wire's, shows both. So every
# cell on the worst setup path into a macro input whose output edge is slower than DRIVER_MAX_SLEW is sized to the
# stronger cell of its kind that gives that path the most setup slack, as long as the hold slack through the cell
# stays at DRIVER_HOLD_FLOOR or, where it was below, does not fall. The sized cells are placed and routed
# incrementally, and the stage fails on a slew, capacitance or fanout violation or on a negative slack.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_FROM)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set extraction [list -ext_model_file $::env(RCX_RULES) -for_timing]
set max_slew $::env(DRIVER_MAX_SLEW)
set hold_floor $::env(DRIVER_HOLD_FLOOR)
set db [ord::get_db]

# the pad nets drive the board's load, and the pad pins are left to the board as in the limits stage
set ::board_pins {u_pad_*/pad IO_BOND_*/pad}
set pad_nets [get_nets -of_objects [get_ports *]]
set_dont_touch $pad_nets

# every input of the SRAMs but their clocks
proc macro_inputs {} {
  set pins {}
  foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[get_property $pin is_clock] || [string match *CLK [get_property $pin name]]} continue
      lappend pins $pin
    }
  }
  return $pins
}

# output pins slower than the bound on the worst setup path into each macro input, worst path first, each once
proc slow_drivers {pins max_slew} {
  set found {}
  set seen {}
  foreach end [find_timing_paths -to $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $max_slew} continue
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      lappend found [list $name [get_property $pin slew_max] [get_property $end slack] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  return $found
}

# the stronger cells of the same kind: sg13g2_<kind>_<drive> with a higher drive and the same pins. Registers,
# clock gates, delay cells and pads keep their cells.
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
proc stronger {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> kind drive]} { return {} }
  if {[regexp {dly|lgcp|tie|fill|decap|antenna|IOPad} $kind]} { return {} }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${kind}_(\\d+)$" [$other getName] -> size] && $size > $drive} { lappend found [list $size [$other getName]] }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc limit_violations {label} {
  set file $::env(REPORTS_DIR)/eco_drivers_$label.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set found {}
  foreach line [split [read [set channel [open $file]]] \n] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set pin [lindex $line 0]
    set excused [expr {[string first / $pin] < 0}]
    foreach pattern $::board_pins {
      if {[string match $pattern $pin]} { set excused 1 }
    }
    if {!$excused} { lappend found $pin }
  }
  close $channel
  puts "eco_drivers: $label: [llength $found] pins over a limit, report in $file"
  return $found
}

# a cell's drive: the smallest stronger cell of its kind that brings the edge within the bound, else the one that
# gains most, each only if it gains setup through the cell and keeps its hold; returns the cell kept
proc size_driver {pin cell hold_limit max_slew} {
  set master [get_property $cell ref_name]
  set best $master
  set best_setup [expr {[get_property $pin slack_max] + 0.005}]
  foreach candidate [stronger $master] {
    replace_cell $cell [get_lib_cells $candidate]
    set setup [get_property $pin slack_max]
    if {[get_property $pin slack_min] < $hold_limit || $setup <= $best_setup} continue
    set best $candidate
    set best_setup $setup
    if {[get_property $pin slew_max] <= $max_slew} break
  }
  replace_cell $cell [get_lib_cells $best]
  return $best
}

# a buffer next to a driver that stays too slow: the smallest that brings the wire's edge within the bound, else
# the one that gains most, only if it gains setup through the driver and keeps its hold; returns it, or nothing
proc buffer_driver {pin hold_limit max_slew} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  set setup_before [get_property $pin slack_max]
  set buffer [insert_buffer -buffer_cell [get_lib_cells sg13g2_buf_2] -net [get_nets -of_objects $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name wire_drive]
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set best {}
  set best_setup [expr {$setup_before + 0.005}]
  foreach candidate {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    replace_cell $buffer [get_lib_cells $candidate]
    set setup [get_property $pin slack_max]
    if {[get_property $pin slack_min] < $hold_limit || $setup <= $best_setup} continue
    set best $candidate
    set best_setup $setup
    if {[get_property $output slew_max] <= $max_slew} break
  }
  if {$best eq {}} {
    remove_buffers $buffer
    return {}
  }
  replace_cell $buffer [get_lib_cells $best]
  return $buffer
}

extract_parasitics {*}$extraction
set pins [macro_inputs]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts "eco_drivers: [llength $pins] macro inputs; worst slack before: setup [format %.3f $setup_before],\
  hold [format %.3f $hold_before] ns"

# two rounds, since the new routes move some edges
set sized 0
set buffered 0
for {set round 1} {$round <= 2} {incr round} {
  set slow [slow_drivers $pins $max_slew]
  puts "eco_drivers: round $round: [llength $slow] drivers on the worst paths into the macros slower than $max_slew ns"
  global_route -start_incremental
  foreach entry $slow {
    lassign $entry name slew path_slack endpoint
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set instance [get_full_name $cell]
    set master [get_property $cell ref_name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set hold_limit [expr {min($hold, $hold_floor)}]
    set change {}
    if {![dict exists $registers $instance]} {
      set kept [size_driver $pin $cell $hold_limit $max_slew]
      if {$kept ne $master} {
        incr sized
        set change [list "$master -> $kept"]
      }
    }
    if {[get_property $pin slew_max] > $max_slew} {
      set buffer [buffer_driver $pin $hold_limit $max_slew]
      if {$buffer ne {}} {
        incr buffered
        lappend change "[get_full_name $buffer] ([get_property $buffer ref_name]) after it"
      }
    }
    if {$change eq {}} {
      puts "eco_drivers: $name ($master, [format %.3f $slew] ns) kept: nothing gains setup within hold"
      continue
    }
    puts "eco_drivers: $instance [join $change {, }]: edge [format %.3f $slew] ns,\
      slack through it [format %+.3f $setup] -> [format %+.3f [get_property $pin slack_max]] ns setup,\
      [format %+.3f $hold] -> [format %+.3f [get_property $pin slack_min]] ns hold (path to $endpoint)"
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drivers_drc.rpt -verbose 0
  extract_parasitics {*}$extraction
}

extract_parasitics {*}$extraction
set after [slow_drivers $pins $max_slew]
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts "eco_drivers: $sized cells sized up, $buffered buffers added; [llength $after] drivers slower than $max_slew ns after"
puts "eco_drivers: worst slack after: setup [format %.3f $setup_after], hold [format %.3f $hold_after] ns"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set found [limit_violations after]
unset_dont_touch $pad_nets
if {[llength $found] || $setup_after < 0 || $hold_after < 0} {
  puts "eco_drivers: over a limit: [lrange $found 0 19]"
  exit 1
}
write_db $::env(RESULTS_DIR)/$::env(ECO_TO)
