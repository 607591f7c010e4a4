source scripts/handoff_load.tcl

# setup at the slow corner, hold at the fast one, at every endpoint
set delay [expr {$::env(FILL_CHECK) eq "setup" ? "max" : "min"}]
set out [open $::env(FILL_TIMING) w]
puts $out "endpoint\tclock\tslack\tstartpoint"
set count 0
foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set clock [$end target_clk]
  set clock_name [expr {$clock eq "NULL" ? "-" : [get_full_name $clock]}]
  puts $out "[get_full_name [$end pin]]\t$clock_name\t[format %.5f [expr {[$end slack] * 1e9}]]\t[get_full_name [get_property $end startpoint]]"
  incr count
}
close $out
puts "fill_timing: $count endpoints, worst [format %.5f [worst_slack -$delay]] ns"

# nets of the clock network, for the parasitics of clock and data nets apart
if {[info exists ::env(FILL_CLOCK_NETS)]} {
  set out [open $::env(FILL_CLOCK_NETS) w]
  foreach net [sta::find_all_clk_nets] { puts $out [$net getName] }
  close $out
}
