source scripts/handoff_load.tcl

set out [open $::env(HANDOFF_TIMING) w]
puts $out "footing\tkind\tport\tclock\tedge\tvalue\tdetail"
proc record {args} { puts $::out [join $args \t] }
proc ns {seconds} { format %.5f [expr {$seconds * 1e9}] }
proc clock_name {clock} { expr {$clock eq "NULL" ? "-" : [get_full_name $clock]} }

set port_clocks {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    if {[$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
      lappend port_clocks [get_full_name $clock]
      set master([get_full_name $clock]) $clock
    }
  }
}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $port_clocks && [get_property $port direction] eq "input"} { lappend data_inputs $name }
}
set outputs [lmap port [all_outputs] { get_full_name $port }]

# path ends are read inside the loop that gets them, since the timer frees them at its next search

# slack at each port against the budgets of the constraints, with their derates and uncertainty
foreach name [concat $data_inputs $outputs] {
  set side [expr {$name in $outputs ? "-to" : "-from"}]
  foreach {delay check} {max setup min hold} {
    set worst {}
    foreach end [find_timing_paths $side [get_ports $name] -path_delay $delay -group_path_count 1] {
      set slack [$end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [clock_name [$end target_clk]] [$end check_role]] }
    }
    if {$worst ne ""} { record board slack_$check $name [lindex $worst 1] - [ns [lindex $worst 0]] [lindex $worst 2] }
  }
}

# the timer writes its model without derates or clock uncertainty, so full timing is read alike
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]

# report port at the pins, against the forwarded clock as the constraints give it
foreach name $outputs {
  if {![string match rpt_d* $name] && $name ne "rpt_valid"} continue
  foreach {delay kind} {max report_arrival_max min report_arrival_min} {
    foreach end [find_timing_paths -to [get_ports $name] -path_delay $delay -group_path_count 1] {
      record model $kind $name [clock_name [$end target_clk]] - [ns [$end data_arrival_time]] [ns [$end target_clk_delay]]
    }
  }
}

# setup and hold at each input, with the input at the clock's edge
foreach name $data_inputs {
  foreach clock $port_clocks { unset_input_delay -clock [get_clocks $clock] [get_ports $name] }
  foreach clock $port_clocks {
    set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $name]
    foreach edge {rise fall} {
      foreach {delay check} {max setup min hold} {
        set worst {}
        foreach end [find_timing_paths -${edge}_from [get_ports $name] -path_delay $delay -group_path_count 100000] {
          if {[clock_name [$end target_clk]] ne $clock} continue
          set arrival [expr {[$end data_arrival_time] + ($check eq "setup" ? [$end margin] : -[$end margin])}]
          set value [expr {$check eq "setup" ? $arrival - [$end target_clk_delay] : [$end target_clk_delay] - $arrival}]
          if {$worst eq "" || $value > [lindex $worst 0]} {
            set worst [list $value [$end check_role] [get_full_name [$end pin]]]
          }
        }
        if {$worst ne ""} { record model $check $name $clock $edge [ns [lindex $worst 0]] "[lindex $worst 1] at [lindex $worst 2]" }
      }
    }
    unset_input_delay -clock [get_clocks $clock] [get_ports $name]
  }
}

# clock to output at the board load, from each clock edge that launches; a generated clock counts
# against the port clock whose period divides its own
proc related {launch clock} {
  if {[get_full_name $launch] eq $clock} { return 1 }
  set ratio [expr {[get_property $launch period] / [get_property [get_clocks $clock] period]}]
  expr {[$launch is_generated] && abs($ratio - round($ratio)) < 1e-6}
}

foreach name $outputs {
  unset_path_exceptions -to [get_ports $name]
  foreach clock [all_clocks] { unset_output_delay -clock $clock [get_ports $name] }
  foreach clock $port_clocks {
    set_output_delay 0.0 -clock [get_clocks $clock] [get_ports $name]
    foreach edge {rise fall} {
      foreach {delay kind} {max clock_to_output_max min clock_to_output_min} {
        foreach end [find_timing_paths -${edge}_to [get_ports $name] -path_delay $delay -group_path_count 1] {
          set launch [get_property $end startpoint_clock]
          if {![related $launch $clock]} continue
          set offset [$launch time rise]
          set launch_edge [expr {abs($offset - [$master($clock) time fall]) < 1e-12 ? "falling_edge" : "rising_edge"}]
          record model $kind $name $clock $edge [ns [expr {[$end data_arrival_time] - $offset}]] \
            "$launch_edge, launched by [get_full_name $launch] at [ns $offset]"
        }
      }
    }
    unset_output_delay -clock [get_clocks $clock] [get_ports $name]
  }
}

# the forwarded clock at its pin: each edge of a generated clock whose source is an output, as the latest
# arrival that a hold check at another output takes for that edge, from the port clock edge it divides
foreach clock [all_clocks] {
  set pins {}
  foreach pin [get_property $clock sources] {
    if {[$pin is_top_level_port] && [get_property $pin direction] eq "output"} { lappend pins [get_full_name $pin] }
  }
  if {![$clock is_generated] || [llength $pins] != 1} continue
  set name [lindex $pins 0]
  set others [lsearch -all -inline -not -exact $outputs $name]
  foreach port_clock $port_clocks {
    if {![related $clock $port_clock]} continue
    set period [get_property [get_clocks $port_clock] period]
    foreach {edge fall} {rise {} fall -clock_fall} {
      set_output_delay 0.0 -min -clock $clock {*}$fall [get_ports $others]
      set latest {}
      foreach end [find_timing_paths -to [get_ports $others] -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
        set target [$end target_clk_edge]
        if {[get_full_name [$target clock]] ne [get_full_name $clock] || [$target transition] ne ($edge eq "rise" ? "^" : "v")} continue
        if {$latest eq "" || [$end target_clk_delay] > $latest} { set latest [$end target_clk_delay] }
        set time [$target time]
      }
      foreach port $others { unset_output_delay -clock $clock {*}$fall [get_ports $port] }
      if {$latest eq ""} continue
      # the port clock edge that this edge follows
      set offset [expr {fmod($time - [$master($port_clock) time fall], $period)}]
      set launch_edge [expr {abs($offset) < 1e-12 || abs(abs($offset) - $period) < 1e-12 ? "falling_edge" : "rising_edge"}]
      record model forwarded_clock $name $port_clock $edge [ns $latest] \
        "$launch_edge, latency of $edge [get_full_name $clock] at its pin, edge at [ns $time]"
    }
  }
}
close $out
