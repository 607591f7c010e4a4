set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {512x64 512x16 256x48 512x32}
set corner $::env(CHECK_CORNER)
set names {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $names $corner] cells pads memories

# one corner in each session, since a second loaded corner can leave the fast view with the slow delays
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros { read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef }
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
read_liberty flow/views/bondpad_70x70.lib
foreach macro $macros { read_liberty $sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$memories.lib }
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# the clear reaches the held registers only through the clear-to-output arcs of the frame flops, which the
# timer leaves out by default
set sta_preset_clear_arcs_enabled 1

set port [get_ports spi_cs_n]
set capture_clock spi_sclk
set held_gate u_core.u_spi_slave.u_held_gate.u_cell
if {[llength [get_cells -quiet $held_gate]] != 1} {
  error "cs_race: no held register gate $held_gate"
}

# names of the register pins
set async_pins {}
foreach pin [all_registers -async_pins] { dict set async_pins [get_full_name $pin] 1 }
set data_pins {}
foreach pin [all_registers -data_pins] { dict set data_pins [get_full_name $pin] 1 }

proc instance_of {name} {
  string range $name 0 [expr {[string last / $name] - 1}]
}

# hold paths from the rise of spi_cs_n, one for each endpoint. A path end is freed by the next search, so
# every figure is read here.
set limit $::env(CHECK_PATH_LIMIT)
set ends [find_timing_paths -path_delay min -rise_from $port -group_path_count $limit -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
if {[llength $ends] >= $limit} {
  error "cs_race: $limit paths or more, the search was cut short"
}
set found {}
set path_pins {}
foreach end $ends {
  set pin [get_full_name [$end pin]]
  set clock [expr {[$end target_clk] eq "NULL" ? "-" : [get_full_name [$end target_clk]]}]

  # the path's pins run from the endpoint back to the port; a register output after its clear pin is a clear arc
  set pins [lmap point [[$end path] pins] { get_full_name $point }]
  set via -
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set input [lindex $pins $index]
    set output [lindex $pins [expr {$index - 1}]]
    if {[dict exists $async_pins $input] && [instance_of $input] eq [instance_of $output]} {
      set via [instance_of $input]
      break
    }
  }
  set through_gate 0
  set target [$end target_clk_path]
  if {$target ne "NULL"} {
    foreach point [$target pins] {
      set name [get_full_name $point]
      lappend pins $name
      if {[instance_of $name] eq $held_gate} { set through_gate 1 }
    }
  }
  foreach name $pins { dict set path_pins $name 1 }
  lappend found [list $pin $clock [$end check_role] [$end slack] $via $through_gate]
}
if {![llength $found]} {
  error "cs_race: no hold path from the rise of spi_cs_n"
}

# every net on these paths, clock paths included, carries parasitics; a port's own net to its pad has no wire
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "cs_race: no parasitic annotation report"
}
if {$::env(CHECK_SPEF) ne ""} {
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {![dict exists $path_pins $name] || [llength [get_ports -quiet $name]] > 0} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] == 1 && [llength [get_ports -quiet -of_objects $net]] > 0} continue
    error "cs_race: driver $name on a timed path has no parasitics"
  }
}

# a register that the same rise clears holds 0 whatever its data pin takes, so its hold there decides nothing
set cleared {}
foreach entry $found {
  set instance [instance_of [lindex $entry 0]]
  if {![dict exists $data_pins [lindex $entry 0]] || [dict exists $cleared $instance]} continue
  set outputs [get_pins -of_objects [get_cells $instance] -filter "direction == output"]
  set through [find_timing_paths -path_delay min -rise_from $port -through $outputs -group_path_count 1]
  dict set cleared $instance [expr {[llength $through] > 0}]
}

# kinds: held and frame register data pins, gate enables, and the pins that are only listed
set table [open $::env(CHECK_TABLE) w]
puts $table "kind\tslack_ns\tendpoint\tclock\trole\tclear_arc_of"
set worst {}
foreach entry $found {
  lassign $entry pin clock role slack via through_gate
  set instance [instance_of $pin]
  set lib_pin [string range $pin [expr {[string last / $pin] + 1}] end]
  set master [expr {$instance eq "" ? "" : [get_property [get_cells $instance] ref_name]}]
  if {$clock ne $capture_clock || $role ne "hold"} {
    set kind other
  } elseif {[regexp {^sg13g2_s?lgcp_} $master] && $lib_pin eq "GATE"} {
    set kind gate
  } elseif {![dict exists $data_pins $pin]} {
    set kind other
  } elseif {$lib_pin in {SCD SCE}} {
    # scan pins, which only a shift with scan_en high samples; both modes hold scan_en low
    set kind scan
  } elseif {[dict get $cleared $instance]} {
    set kind cleared
  } elseif {$through_gate} {
    set kind held
  } else {
    set kind frame
  }
  set value [format %.4f [expr {$slack * 1e9}]]
  puts $table [join [list $kind $value $pin $clock $role $via] \t]
  puts "RACE endpoint $kind $value $pin $via"
  if {$kind in {held frame gate} && ($worst eq "" || $slack < [lindex $worst 1])} {
    set worst [list $pin $slack $via]
  }
}
close $table

# the worst decisive path in full
if {$worst ne ""} {
  sta::redirect_file_begin $::env(CHECK_REPORT)
  report_checks -path_delay min -rise_from $port -to [get_pins [lindex $worst 0]] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
  puts [format "RACE worst %.4f %s %s" [expr {[lindex $worst 1] * 1e9}] [lindex $worst 0] [lindex $worst 2]]
}
# the data pin of every held register of the write (held_write, reg_addr, reg_wdata) behind the held gate must be
# reached through a clear arc, so that a constraint or arc that hides some of them fails the check. The gate's
# toggle takes the write by its enable, which the gate kind covers.
set held_registers {}
set nets [list [get_nets -of_objects [get_pins $held_gate/GCLK]]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
      lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[dict exists $data_pins [get_full_name $cell]/D]
              && [regexp {^u_core\.u_spi_slave\.(held_write|reg_addr|reg_wdata)} [get_full_name $cell]]} {
      lappend held_registers [get_full_name $cell]
    }
  }
}
set reached {}
foreach entry $found {
  lassign $entry pin clock role slack via
  if {$via ne "-" && $role eq "hold"} { dict set reached $pin 1 }
}
foreach register $held_registers {
  if {![dict exists $reached $register/D]} { puts "RACE unreached $register/D" }
}
puts "RACE held [llength $held_registers]"
puts "RACE end [llength $found]"
