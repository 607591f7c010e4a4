# last repair on the routed database, one mode a session (ECO_FROM, ECO_SDC, ECO_TO): every slew, capacitance
# and fanout violation at both corners is mended by sizing and buffering and routed incrementally, and the
# stage fails while one is left
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_FROM)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# the output pads drive the board's 10 pF, above their Liberty limit but inside their delay tables; sign-off
# lists the same pins, and no repair inside the chip changes them
set ::board_pins {u_pad_rpt_*/pad u_pad_spi_miso*/pad u_pad_irq*/pad}
set pad_nets [get_nets -of_objects [get_ports *]]
set_dont_touch $pad_nets

set extraction [list -ext_model_file $::env(RCX_RULES)]

proc limit_violations {label} {
  set file $::env(REPORTS_DIR)/eco_limits_[file rootname [file tail $::env(ECO_SDC)]]_$label.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set found {}
  foreach line [split [read [set channel [open $file]]] \n] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set pin [lindex $line 0]
    set excused 0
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

for {set round 1} {$round <= 2 && [llength $found]} {incr round} {
  global_route -start_incremental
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
if {[llength $found]} {
  puts "eco_limits: still over a limit: [lrange $found 0 19]"
  exit 1
}
write_db $::env(RESULTS_DIR)/$::env(ECO_TO)
