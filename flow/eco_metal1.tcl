# metal revision 1 on the base's final database: the select reset of the SPI start flags joins the frame
# reset, and revision bit 0 moves from its tie-low to its tie-high cell. Pins are joined and nets cut;
# no cell is added, removed, moved or resized, and only the changed nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name in the base" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin is on no net" }
  return [$iterm getNet]
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# select reset of the start flags, and the frame reset that already holds rst_n
set select_mux [find_instance u_core.u_spi_slave.u_select_bypass.u_cell]
set frame_mux [find_instance u_core.u_spi_slave.u_frame_bypass.u_cell]
set select_input [$select_mux findITerm A0]
set select_net [pin_net $select_mux A0]
set frame_net [pin_net $frame_mux A0]
if {$select_net eq $frame_net} { error "eco: the select reset already takes the frame reset; is this the base?" }
puts "eco: [pin_name $select_input] moves from [$select_net getName] to [$frame_net getName]"

# revision bit 0 leaves its tie-low cell for the tie-high cell beside it. ECO_REVISION_BIT names another bit
# for a trial of the Metal2 report below on other pins; the revision itself flips bit 0.
set bit 0
if {[info exists ::env(ECO_REVISION_BIT)] && $::env(ECO_REVISION_BIT) ne ""} { set bit $::env(ECO_REVISION_BIT) }
if {$bit ni {0 1 2 3}} { error "eco: ECO_REVISION_BIT is $bit, not one of 0 to 3" }
set bit_low [find_instance u_rev_bit${bit}_lo]
set bit_high [find_instance u_rev_bit${bit}_hi]
set low_net [pin_net $bit_low L_LO]
set high_net [pin_net $bit_high L_HI]
set bit_loads [input_pins $low_net]
if {[llength $bit_loads] == 0} { error "eco: revision bit $bit has no load on [$low_net getName]" }
if {[llength [input_pins $high_net]] != 0} { error "eco: [$high_net getName] of u_rev_bit${bit}_hi already has a load" }
foreach iterm $bit_loads {
  puts "eco: [pin_name $iterm] moves from [$low_net getName] to [$high_net getName]"
}

# other nets' Metal2 over the pins that the change must reach, which the router has to go round
proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}]
}
set reached [concat [list $select_input [$bit_high findITerm L_HI]] $bit_loads]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach iterm $reached {
  set box [$iterm getBBox]
  foreach net [$block getNets] {
    if {$net eq [$iterm getNet] || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL" || ![overlaps [$wire getBBox] $box]} { continue }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal2" && [overlaps $shape $box]} {
        puts "eco: Metal2 of [$net getName] runs over [pin_name $iterm]"
        break
      }
    }
  }
}

# wires of every net before the change, to count the nets that the router touches
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set box [$wire getBBox]
  return [list [$wire count] [$wire length] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [wire_signature $net]
}

# cells whose outputs drive no input pin, before the change
proc loadless_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      incr outputs
      incr loads [llength [input_pins [$iterm getNet]]]
    }
    if {$outputs > 0 && $loads == 0} { lappend cells [$inst getName] }
  }
  return [lsort $cells]
}
set loadless_before [loadless_cells]

# the edit, between the two halves of an incremental global route
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental
set touched [list $select_net $frame_net $low_net $high_net]
set kept {}
foreach net $touched {
  if {[$net isDoNotTouch]} {
    lappend kept $net
    $net setDoNotTouch 0
  }
}
$select_input disconnect
$select_input connect $frame_net
foreach iterm $bit_loads {
  $iterm disconnect
  $iterm connect $high_net
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
foreach net $kept {
  $net setDoNotTouch 1
}

set_thread_count $::env(NUM_CORES)
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed 1 -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
if {$markers > 0} { error "eco: $markers routing violations in $drc_report" }

# the clusters hold no diode, so an antenna is mended by a change of layer
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.rpt]} {
  error "eco: antenna violations after routing, see $::env(REPORTS_DIR)/6_eco_antennas.rpt"
}

# nets whose wires changed
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [wire_signature $net]} { lappend changed $name }
}
puts "eco: nets rerouted [llength $changed]: [lsort $changed]"
set expected [lsort [lmap net $touched { $net getName }]]
if {[lsort $changed] ne $expected} { error "eco: the router changed other nets than $expected" }

# the cells that drove the cut nets alone are left in place with no load, and no other cell loses its loads
set expected_loadless {}
foreach net [list $select_net $low_net] {
  if {[llength [input_pins $net]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        puts "eco: [pin_name $iterm] drives no load now, and the cell stays"
        lappend expected_loadless [[$iterm getInst] getName]
      }
    }
  }
}
set new_loadless {}
foreach name [loadless_cells] {
  if {$name ni $loadless_before} { lappend new_loadless $name }
}
if {[lsort $new_loadless] ne [lsort -unique $expected_loadless]} {
  error "eco: cells left without a load are [lsort $new_loadless], expected [lsort -unique $expected_loadless]"
}
puts "eco: cells left without a load [llength $new_loadless]: [lsort $new_loadless]"

# how the new wires reach each pin
foreach iterm $reached {
  set box [$iterm getBBox]
  set reach {}
  $shapes begin [[$iterm getNet] getWire]
  while {[$shapes next $shape]} {
    if {![overlaps $shape $box]} { continue }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lappend reach [$via getName]
    } else {
      lappend reach [[$shape getTechLayer] getName]
    }
  }
  puts "eco: [pin_name $iterm] reached by [lsort -unique $reach]"
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# a first look at the loaded corner; sign-off judges every mode and corner on its own extraction
foreach {kind slack} [list setup [sta::worst_slack -max] hold [sta::worst_slack -min]] {
  if {$slack < 0} { error "eco: $kind slack [format %.3f $slack] ns after the change" }
}
report_checks -path_delay max -through [$select_mux getName]/X -format full_clock_expanded -digits 3
report_checks -path_delay min -through [$select_mux getName]/X -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
