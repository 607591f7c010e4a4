# last repair on the routed database, one mode a session (ECO_FROM, ECO_SDC, ECO_TO): cells without a load are
# removed, every slew, capacitance and fanout violation at both corners is mended by sizing and buffering and
# routed incrementally, and the stage fails while either is left
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_FROM)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# the board side of the pads is left to the board: the output pads drive its 10 pF, above their Liberty limit
# but inside their delay tables, and at the ports, bond pads and input pads the edge is that of the board's
# driver into the pad. No repair inside the chip changes either.
set ::board_pins {u_pad_*/pad IO_BOND_*/pad}
set pad_nets [get_nets -of_objects [get_ports *]]
set_dont_touch $pad_nets

# the pad pins meet their bond pads by overlap with no wire, which the extraction takes for opens without
# -for_timing
set extraction [list -ext_model_file $::env(RCX_RULES) -for_timing]

source [file join [file dirname [info script]] loadless.tcl]

proc limit_violations {label} {
  set file $::env(REPORTS_DIR)/eco_limits_[file rootname [file tail $::env(ECO_SDC)]]_$label.rpt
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
  puts "eco_limits: [file tail $::env(ECO_SDC)] $label: [llength $found] pins over a limit, report in $file"
  return $found
}

extract_parasitics {*}$extraction
set found [limit_violations before]

# the first round always runs, since sign-off extracts the slow corner with about 12% more capacitance and
# the margin catches the pins just inside a limit here
for {set round 1} {$round == 1 || ($round <= 2 && [llength $found])} {incr round} {
  global_route -start_incremental
  if {$round == 1} {
    set removed [remove_loadless_cells]
    puts "eco_limits: [llength $removed] cells without a load removed: $removed"
  }
  repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_limits_drc.rpt -verbose 0
  extract_parasitics {*}$extraction
  set found [limit_violations round$round]
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
unset_dont_touch $pad_nets
loadless_keep_check
set loadless [lmap inst [loadless_cells] { $inst getName }]
puts "eco_limits: [llength $loadless] cells without a load left"
if {[llength $found] || [llength $loadless]} {
  puts "eco_limits: still over a limit: [lrange $found 0 19]"
  puts "eco_limits: still without a load: [lrange $loadless 0 19]"
  exit 1
}
write_db $::env(RESULTS_DIR)/$::env(ECO_TO)
