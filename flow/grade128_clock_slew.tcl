# clock edges at the flops: every tree buffer or inverter whose flop clock pins see an edge slower than
# CLOCK_SINK_SLEW at the slow corner is sized up one step and the tree's changed nets are routed again. The
# repair stages leave clock nets alone, so a leaf whose flops the placement spread over a few hundred um keeps
# its weak driver. The macros' clock pins keep the bound of the clock lead (LEAD_MAX_SLEW).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_FROM)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set extraction [list -ext_model_file $::env(RCX_RULES) -for_timing]
set block [ord::get_db_block]
set limit $::env(CLOCK_SINK_SLEW)

proc slow_sinks {limit} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set slew [get_property $pin slew_max_rise]
    if {$slew > $limit} { lappend found [list [get_full_name $pin] $slew] }
  }
  return [lsort -real -decreasing -index 1 $found]
}

proc sink_driver {block name} {
  set iterm [$block findITerm $name]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return {}
}

extract_parasitics {*}$extraction
set sinks [slow_sinks $limit]
puts "clock_slew: [llength $sinks] flop clock pins over $limit ns before"

set sized {}
foreach sink $sinks {
  lassign $sink name slew
  set inst [sink_driver $block $name]
  if {$inst eq {} || [lsearch -exact $sized [$inst getName]] >= 0} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind drive]} {
    puts "clock_slew: $name ([format %.3f $slew] ns) is driven by [$inst getName] ($master), which is no tree buffer"
    exit 1
  }
  set steps {1 2 4 8 16}
  set next [lindex $steps [expr {[lsearch -exact $steps $drive] + 1}]]
  if {$next eq {}} {
    puts "clock_slew: $name ([format %.3f $slew] ns) is driven by [$inst getName] ($master), the strongest of its kind"
    exit 1
  }
  set bigger [[ord::get_db] findMaster sg13g2_${kind}_$next]
  if {$bigger eq "NULL"} {
    puts "clock_slew: no sg13g2_${kind}_$next in the library"
    exit 1
  }
  $inst swapMaster $bigger
  lappend sized [$inst getName]
  puts "clock_slew: [$inst getName] $master -> sg13g2_${kind}_$next for $name at [format %.3f $slew] ns"
}

if {[llength $sized]} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/clock_slew_drc.rpt -verbose 0
}

extract_parasitics {*}$extraction
set sinks [slow_sinks $limit]
puts "clock_slew: [llength $sized] drivers sized up, [llength $sinks] flop clock pins over $limit ns after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {[llength $sinks]} {
  puts "clock_slew: still over: [lrange $sinks 0 9]"
  exit 1
}
write_db $::env(RESULTS_DIR)/$::env(ECO_TO)
