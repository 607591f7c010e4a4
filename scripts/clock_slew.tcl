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

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros { read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef }
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
foreach macro $macros { read_liberty $sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$memories.lib }
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# clock network: from every clock source through pads, buffers, inverters, gates and muxes to the clock pins
set block [ord::get_db_block]
set queue {}
foreach clock [all_clocks] {
  if {$::env(CHECK_CLOCKS) ne "" && [get_name $clock] ni $::env(CHECK_CLOCKS)} continue
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set term [$block findBTerm $name]
    if {$term ne "NULL"} {
      lappend queue [$term getNet]
    } else {
      set pin [$block findITerm $name]
      if {$pin ne "NULL"} { lappend queue [$pin getNet] }
    }
  }
}
set seen {}
set pins {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]

    # pads and bond pads are passed through but not measured, because their slew is set by the board
    if {$master eq "bondpad_70x70"} continue
    if {[string match sg13g2_IOPad* $master]} {
      if {[[$pin getMTerm] getName] eq "pad" && [$inst findITerm p2c] ne "NULL"} {
        lappend queue [[$inst findITerm p2c] getNet]
      }
      continue
    }
    lappend pins "[$inst getName]/[[$pin getMTerm] getName]"
    if {[$pin isOutputSignal] || [[$inst getMaster] getType] eq "BLOCK"} continue
    if {[regexp {^sg13g2_(buf|inv|s?lgcp|mux2|dlygate|IOPadIn)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
}

set limit $::env(CHECK_LIMIT)
set over 0
set worst 0.0
set worst_pin ""
foreach name [lsort -unique $pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} { incr over }
}
puts [format "SLEW pins %d over %d worst %.3f at %s" [llength [lsort -unique $pins]] $over $worst $worst_pin]
