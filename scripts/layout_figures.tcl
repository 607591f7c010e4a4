set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {512x64 512x16 256x48 512x32}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros { read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros { read_liberty $sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib }
read_def $::env(CHECK_DEF)

# utilization: cells and macros over the core less the keep-out; fill and decap cells only take up space
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set keepout [expr {$::env(KEEPOUT_SIZE) * $::env(KEEPOUT_SIZE)}]

# classes of added cells, by the names that the tree builder, the repairs and the scan scripts give them
set classes {
  balance_cells {^clock_balance}
  clock_tree {^(clkbuf|clkload|clock_|cts_)}
  hold_buffers {^hold}
  scan_en_tree {^scan_en_buffer}
  lockup_latches {^scan_lockup}
  repair {^(rebuffer|fanout|load_slew|max_cap|max_length|wire|split|remap|input|output|gate_clone|place)[0-9_]}
  antenna_diodes {^ANTENNA}
  taps {^TAP}
}
set cells 0.0
set blocks 0.0
set by_class {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set blocks [expr {$blocks + $area}]
    continue
  }
  if {![string match CORE* [$master getType]] || [regexp {^sg13g2_(fill|decap)} $name]} continue
  set cells [expr {$cells + $area}]
  set class logic
  foreach {candidate pattern} $classes {
    if {[regexp $pattern [$inst getName]]} { set class $candidate; break }
  }
  dict incr count $class
  if {![dict exists $by_class $class]} { dict set by_class $class 0.0 }
  dict set by_class $class [expr {[dict get $by_class $class] + $area}]
}
puts [format "LAYOUT utilization %.2f cells %.0f macros %.0f core %.0f keepout %.0f" \
  [expr {100.0 * ($cells + $blocks) / ($core_area - $keepout)}] $cells $blocks $core_area $keepout]
dict for {class area} $by_class {
  puts [format "LAYOUT class %s cells %d area %.0f points %.2f" $class [dict get $count $class] $area \
    [expr {100.0 * $area / ($core_area - $keepout)}]]
}

# a tree: most register clock pins are driven through buffers or inverters, not straight from a gate, mux or pad
set sinks 0
set buffered 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [[$inst getMaster] getType] eq "BLOCK" || [string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  incr sinks
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [[[$other getInst] getMaster] getName]]} {
      incr buffered
      break
    }
  }
}
puts "LAYOUT clock_sinks $sinks buffered $buffered"

if {$sinks > 0 && $buffered >= 0.5 * $sinks && ![info exists ::env(CHECK_AREA_ONLY)]} {
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }

  # register clock arrivals for each clock, registers on its rising edge only. Gate pins are left out, since their
  # early clock is the gating check and not skew between registers. A register that several clocks reach is
  # counted under one of them: a generated clock first, then the video and host clocks, which clk reaches only
  # through the test muxes.
  set rank {}
  foreach clock [all_clocks] {
    set level [expr {[get_property $clock is_generated] ? 2 : ([get_name $clock] eq "clk" ? 0 : 1)}]
    foreach reg [all_registers -rise_clock $clock -edge_triggered] {
      set name [get_full_name $reg]
      if {![dict exists $rank $name] || [dict get $rank $name] < $level} { dict set rank $name $level }
    }
  }
  foreach clock [all_clocks] {
    set level [expr {[get_property $clock is_generated] ? 2 : ([get_name $clock] eq "clk" ? 0 : 1)}]
    set arrivals {}
    foreach reg [all_registers -rise_clock $clock -edge_triggered] {
      if {[dict get $rank [get_full_name $reg]] > $level} continue
      set pin [get_pins -quiet [get_full_name $reg]/CLK]
      if {$pin eq ""} continue

      # a pin whose rising edge comes from the clock's fall (the report divider behind its inverter) is left out
      if {[get_property $pin arrival_max_rise] > [get_property $pin arrival_max_fall]} continue
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} continue
    set arrivals [lsort -real $arrivals]
    set n [llength $arrivals]
    puts [format "LAYOUT arrivals %s registers %d min %.3f p5 %.3f median %.3f p95 %.3f max %.3f" \
      [get_name $clock] $n [lindex $arrivals 0] [lindex $arrivals [expr {$n / 20}]] [lindex $arrivals [expr {$n / 2}]] \
      [lindex $arrivals [expr {$n * 19 / 20}]] [lindex $arrivals end]]
  }
  foreach pin [get_pins -hierarchical */A_CLK] {
    puts [format "LAYOUT sram %s %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  puts "LAYOUT skew"
  report_clock_skew -setup -digits 3
  puts "LAYOUT latency"
  report_clock_latency -digits 3
}
