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
set cells 0.0
set blocks 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set blocks [expr {$blocks + $area}]
  } elseif {[string match CORE* [$master getType]] && ![regexp {^sg13g2_(fill|decap)} $name]} {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set keepout [expr {$::env(KEEPOUT_SIZE) * $::env(KEEPOUT_SIZE)}]
puts [format "LAYOUT utilization %.2f cells %.0f macros %.0f core %.0f keepout %.0f" \
  [expr {100.0 * ($cells + $blocks) / ($core_area - $keepout)}] $cells $blocks $core_area $keepout]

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

if {$sinks > 0 && $buffered >= 0.5 * $sinks} {
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
  puts "LAYOUT skew"
  report_clock_skew -setup -digits 3
  puts "LAYOUT latency"
  report_clock_latency -digits 3
}
