# the report port's arcs for the chip model, from full timing in the model's own session (sourced by
# scripts/handoff_liberty.tcl after write_timing_model); scripts/liberty_report_arcs.py writes them into the model.
# The timer writes no arc for an output launched by a generated clock on an inner pin (rpt_d, rpt_valid) and
# relates a forwarded clock's output to the port itself (rpt_clk), so these are taken from full timing: the
# latest arrival at the pin from each launching edge of the port clock, at each load of the model's tables,
# with the transition at the output pad's pin, as the timer takes its own arcs. The outputs that the timer
# models are measured the same way, so that the writer can hold the method to the timer's own tables.

proc ns {seconds} { format %.5f [expr {$seconds * 1e9}] }

# the model's load index: the table template over the output load
set file [open $::env(HANDOFF_TIMER_MODEL)]
set text [read $file]
close $file
set indices {}
foreach {-> index} [regexp -all -inline \
    {lu_table_template\s*\(\s*\w+\s*\)\s*\{\s*variable_1\s*:\s*total_output_net_capacitance\s*;\s*index_1\s*\(\s*"([^"]*)"\s*\)} $text] {
  lappend indices [lmap value [split $index ,] { string trim $value }]
}
if {[llength [lsort -unique $indices]] != 1} {
  error "[llength [lsort -unique $indices]] load indices in $::env(HANDOFF_TIMER_MODEL), expected one"
}
set loads [lindex $indices 0]

# the model has no derates and no clock uncertainty
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]

set port_clocks {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    if {[$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
      lappend port_clocks [get_full_name $clock]
      set master([get_full_name $clock]) $clock
    }
  }
}

# a generated clock counts against the port clock whose period divides its own
proc related {launch clock} {
  if {[get_full_name $launch] eq $clock} { return 1 }
  set ratio [expr {[get_property $launch period] / [get_property [get_clocks $clock] period]}]
  expr {[$launch is_generated] && abs($ratio - round($ratio)) < 1e-6}
}

# the edge of the port clock at which a launching clock rises
proc launch_edge {launch clock} {
  set period [get_property [get_clocks $clock] period]
  set offset [expr {fmod([$launch time rise] - [$::master($clock) time fall], $period)}]
  expr {abs($offset) < 1e-12 || abs(abs($offset) - $period) < 1e-12 ? "falling_edge" : "rising_edge"}
}

set report_ports {}
set other_ports {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set listed 0
  foreach pattern $::env(HANDOFF_REPORT_PORTS) {
    if {[string match $pattern $name]} { set listed 1 }
  }
  lappend [expr {$listed ? "report_ports" : "other_ports"}] $name
}
if {$report_ports eq ""} { error "no output matches $::env(HANDOFF_REPORT_PORTS)" }

# a report output that is itself the source of a generated clock, measured last without that clock
set forwarded {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    if {[$pin is_top_level_port] && [get_full_name $pin] in $report_ports} { dict set forwarded [get_full_name $pin] $clock }
  }
}

set out [open $::env(HANDOFF_REPORT_FIGURES) w]
puts $out "use\tport\trelated\ttiming_type\tedge\tload\tdelay\ttransition\tdetail"

# each load of the index in turn at the output, the output at the port clock's edge; the other outputs keep
# their loads, which do not reach this pin's arrival
proc measure {use name} {
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $driver] != 1} { error "$name has [llength $driver] driver pins" }
  unset_path_exceptions -to [get_ports $name]
  foreach clock [all_clocks] { unset_output_delay -clock $clock [get_ports $name] }
  set arcs 0
  foreach clock $::port_clocks {
    set_output_delay 0.0 -clock [get_clocks $clock] [get_ports $name]
    foreach load $::loads {
      set_load $load [get_ports $name]
      foreach edge {rise fall} {
        set latest {}
        foreach end [find_timing_paths -${edge}_to [get_ports $name] -path_delay max -group_path_count 50 \
                       -endpoint_path_count 50] {
          set launch [get_property $end startpoint_clock]
          if {$launch eq "NULL" || ![related $launch $clock]} continue
          set type [launch_edge $launch $clock]
          set delay [expr {[$end data_arrival_time] - [$launch time rise]}]
          if {![dict exists $latest $type] || $delay > [lindex [dict get $latest $type] 0]} {
            dict set latest $type [list $delay [get_full_name $launch]]
          }
        }
        # read after the search, which has updated the driver's slew for this load
        set transition [get_property $driver slew_max_$edge]
        dict for {type value} $latest {
          lassign $value delay launch
          puts $::out [join [list $use $name $clock $type $edge $load [ns $delay] [format %.5f $transition] \
                               "launched by $launch, transition at [get_full_name $driver]"] \t]
          incr arcs
        }
      }
    }
    unset_output_delay -clock [get_clocks $clock] [get_ports $name]
  }
  if {$arcs == 0} { error "no path from a port clock reaches $name" }
}

foreach name $report_ports {
  if {![dict exists $forwarded $name]} { measure arc $name }
}
foreach name $other_ports { measure check $name }

# the forwarded clock's output is the path from its register to the pin, which is also the generated clock's
# source latency; without the generated clock the timer times it as data from the port clock
dict for {name clock} $forwarded {
  set clock_name [get_full_name $clock]
  delete_generated_clock $clock
  puts "report arcs: generated clock $clock_name deleted to time $name from the port clock"
  measure arc $name
}
close $out
puts "report arcs: [llength $report_ports] report outputs and [llength $other_ports] others at loads [join $loads {, }] pF"
