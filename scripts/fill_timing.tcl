source scripts/handoff_load.tcl

proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_full_name $clock]}
}

proc ns {value} {
  format %.5f [expr {$value * 1e9}]
}

# clock pin of each register, by instance
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $clock_pins $instance]} {
    error "register $instance has more than one clock pin"
  }
  dict set clock_pins $instance $pin
}

# setup at the slow corner, hold at the fast one, at every endpoint, with the clock pins of the launching and
# capturing registers. A path from a port, or from a pin that is not a register output, has no launch pin.
set delay [expr {$::env(FILL_CHECK) eq "setup" ? "max" : "min"}]
set out [open $::env(FILL_TIMING) w]
puts $out "endpoint\tclock\tslack\tstartpoint\tlaunch_clock\tlaunch_pin\tcapture_pin\tcapture_latency"
set arrival_pins {}
dict for {instance pin} $clock_pins { dict set arrival_pins [get_full_name $pin] $pin }
set count 0
foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_full_name [get_property $end startpoint]]
  set instance [string range $start 0 [expr {[string last / $start] - 1}]]
  set launch_pin -
  if {[dict exists $clock_pins $instance]} {
    set launch_pin [get_full_name [dict get $clock_pins $instance]]
  }
  set capture_pin -
  set target [$end target_clk_path]
  if {$target ne "NULL"} {
    set capture_pin [get_full_name [$target pin]]
    dict set arrival_pins $capture_pin [$target pin]
  }
  puts $out [join [list [get_full_name [$end pin]] [clock_name [$end target_clk]] [ns [$end slack]] $start \
    [clock_name [get_property $end startpoint_clock]] $launch_pin $capture_pin [ns [$end target_clk_delay]]] \t]
  incr count
}
close $out
puts "fill_timing: $count endpoints, worst [format %.5f [worst_slack -$delay]] ns"

# latest clock arrival at every register clock pin and every other capture pin, for each clock, clock edge and
# transition at the pin
set out [open $::env(FILL_ARRIVALS) w]
puts $out "pin\tclock\tedge\ttransition\tarrival"
set entries 0
dict for {name pin} $arrival_pins {
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![string match "*(clock *" $tag]} continue
      if {![regexp {^\S+ \S+ [\^v]max (\S+) ([\^v]) \(clock (prop|ideal)\)} $tag -> clock edge]} {
        error "clock arrival tag not understood at $name: $tag"
      }
      puts $out [join [list $name $clock $edge $transition [ns [$path arrival]]] \t]
      incr entries
    }
    $paths finish
  }
}
close $out
puts "fill_timing: $entries clock arrivals at [dict size $arrival_pins] pins"

# nets of the clock network, for the parasitics of clock and data nets apart
if {[info exists ::env(FILL_CLOCK_NETS)]} {
  set out [open $::env(FILL_CLOCK_NETS) w]
  foreach net [sta::find_all_clk_nets] { puts $out [$net getName] }
  close $out
}
