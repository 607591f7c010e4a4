set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set pads $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner $::env(RECORDS_CORNER)
set names {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C max setup}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C min hold}
}
lassign [dict get $names $corner] cell_lib pad_lib memory_corner delay check

# the corner's views, as the sign-off timing reads them
read_liberty $cells/$cell_lib.lib
read_liberty $pads/$pad_lib.lib
foreach macro {512x64 512x16 256x48 512x32} { read_liberty $sram/RM_IHPSG13_1P_${macro}_c2_bm_bist_$memory_corner.lib }
read_liberty flow/views/bondpad_70x70.lib
read_verilog $::env(RECORDS_NETLIST)
link_design grodno

set mode func
source $::env(RECORDS_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(RECORDS_SPEF)

# every net inside the pad ring has parasitics, but for outputs that drive nothing
report_parasitic_annotation -report_unannotated > $::env(RECORDS_OUT).annotation
set annotation [split [read [open $::env(RECORDS_OUT).annotation]] \n]
set board 0
set unloaded {}
set open_outputs 0
set missing {}
foreach line $annotation {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[string first / $name] < 0 || [string match */pad $name]} {
    incr board
    continue
  }
  # spare outputs are left open, which the spare check holds them to
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {[string match spare_* $name]} {
    incr open_outputs
  } elseif {$net ne "" && [llength [get_pins -quiet -of_objects $net]] == 1} {
    lappend unloaded $name
  } else {
    lappend missing $name
  }
}
if {![llength [lsearch -all $annotation "Found * unannotated drivers."]] || [llength $missing]} {
  puts stderr "drivers without parasitics in $::env(RECORDS_SPEF): [lrange $missing 0 9]"
  exit 1
}

proc clock_name {clock} { expr {$clock eq "NULL" ? "-" : [get_full_name $clock]} }

# ten worst ends over every path group, one path each
set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set ends [lrange $ends 0 9]
if {[llength $ends] < 10} {
  puts stderr "only [llength $ends] $check paths at $corner"
  exit 1
}

set out [open $::env(RECORDS_OUT) w]
puts $out "$check, func mode, $corner"
puts $out "Nets without parasitics: between ports and pads $board, unloaded outputs [llength $unloaded] ($unloaded), open spare outputs $open_outputs"
puts $out [format "%-4s %9s  %-8s %-10s %-10s %s" rank slack check launch capture "startpoint -> endpoint"]
set rank 0
foreach end $ends {
  set from [get_property $end startpoint]
  set to [get_property $end endpoint]
  if {$rank == 0} { set worst [list $from $to] }
  puts $out [format "%-4d %9.3f  %-8s %-10s %-10s %s -> %s" [incr rank] [expr {[$end slack] * 1e9}] [$end check_role] \
    [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
    [get_full_name $from] [get_full_name $to]]
}
puts $out ""
close $out

lassign $worst from to
report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $::env(RECORDS_OUT)
