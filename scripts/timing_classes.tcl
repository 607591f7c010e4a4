# worst path of each class at one corner, and for each macro its read path, the path into its pins and its clock
# arrival against its capture registers', on a netlist with its parasitics and any set of constraints
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set pads $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner $::env(CLASSES_CORNER)
set names {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C max}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C min}
}
lassign [dict get $names $corner] cell_lib pad_lib memory_corner delay

read_liberty $cells/$cell_lib.lib
read_liberty $pads/$pad_lib.lib
foreach macro {512x64 512x16 256x48 512x32} { read_liberty $sram/RM_IHPSG13_1P_${macro}_c2_bm_bist_$memory_corner.lib }
read_liberty flow/views/bondpad_70x70.lib
read_verilog $::env(CLASSES_NETLIST)
link_design grodno

set mode $::env(CLASSES_MODE)
source $::env(CLASSES_SDC_DIR)/$mode.sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(CLASSES_SPEF)

proc worst {args} {
  set paths [find_timing_paths -path_delay $::delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} { return [list - - -] }
  set path [lindex $paths 0]
  list [format %.3f [expr {[$path slack] * 1e9}]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != A_CLK"]
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"] -filter "name == GATE"]
set out [open $::env(CLASSES_OUT) w]
puts $out "$delay, $mode mode, $corner, constraints $::env(CLASSES_SDC_DIR)"
puts $out "overall [worst]"
puts $out "macro_read [worst -from $macro_outputs]"
puts $out "macro_pins [worst -to $macro_inputs]"
puts $out "gate_enable [worst -to $gate_enables]"
puts $out "register [worst -from [all_registers -clock_pins] -to [all_registers -data_pins]]"
puts $out "input [worst -from [all_inputs]]"
puts $out "output [worst -to [all_outputs]]"
puts $out "report_port [worst -to [get_ports {rpt_d[*] rpt_valid}]]"

# each macro: worst read path, worst path into its pins, the worst read path's capture clock arrival and the
# timer's clock skew of that path, and its data pins that reach more than flops
puts $out ""
puts $out [format "%-36s %8s %8s %8s %8s %9s  %s" macro read pins capture skew buffered clock_pins]
set split_clocks 0
foreach macro $macros {
  set name [get_full_name $macro]
  lassign [worst -to [get_pins -of_objects $macro -filter "direction == input && name != A_CLK"]] pins
  set read [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack \
    -from [get_pins -of_objects $macro -filter "direction == output"]]
  lassign {- - -} slack capture skew
  if {[llength $read]} {
    set path [lindex $read 0]
    set slack [format %.3f [expr {[$path slack] * 1e9}]]
    set capture [format %.3f [expr {[$path target_clk_delay] * 1e9}]]
    set skew [format %.3f [expr {[$path clk_skew] * 1e9}]]
  }

  # data pins whose net reaches anything but the D pins of flops
  set buffered 0
  set data_pins [get_pins -of_objects $macro -filter "direction == output"]
  foreach pin $data_pins {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {![regexp {^sg13g2_s?df} [get_property [get_cells -of_objects $load] ref_name]]} {
        incr buffered
        break
      }
    }
  }

  # the read data's arcs start at A_CLK alone, so A_BIST_CLK must share its net
  set clock_net [get_full_name [get_nets -of_objects [get_pins $name/A_CLK]]]
  set joined [expr {$clock_net eq [get_full_name [get_nets -of_objects [get_pins $name/A_BIST_CLK]]] ? "one_net" : "apart"}]
  if {$joined ne "one_net"} { incr split_clocks }
  puts $out [format "%-36s %8s %8s %8s %8s %4d/%-4d  %s" [string map {.u_macro ""} $name] $slack $pins $capture $skew \
    $buffered [llength $data_pins] $joined]
}
close $out
if {$split_clocks} {
  puts stderr "timing_classes: $split_clocks macros have A_CLK and A_BIST_CLK on different nets"
  exit 1
}
