set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {512x64 512x16 256x48 512x32}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros { read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef }

# one corner only: cells, pads and SRAMs, whose fast views are at -55 C
set corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $::env(HANDOFF_CORNER)] cells pads srams
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $platform/lib/sg13g2_io_$pads.lib
read_liberty flow/views/bondpad_70x70.lib
foreach macro $macros { read_liberty $sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$srams.lib }

# the layout, or the timing netlist that is handed off
if {[info exists ::env(HANDOFF_NETLIST)]} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design grodno
} else {
  read_def $::env(HANDOFF_DEF)
}

# constraints before parasitics, so that the port loads reach the reduced nets
set mode func
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# only the nets from a port to its own pad pin carry no wire
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation report"
}
# and a driver whose net has no load and no port, which has no wire to extract
set unloaded {}
foreach line [lrange [split $annotation \n] 1 end] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} continue
  if {[llength [get_ports -quiet $pin]] > 0 || [string match u_pad_*/pad $pin]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {[llength $net] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0 \
      && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    lappend unloaded $pin
    continue
  }
  error "net of $pin has no parasitics"
}
puts "parasitics: $unannotated drivers without wire: [llength $unloaded] with no load ([join $unloaded {, }]), the rest at ports"
