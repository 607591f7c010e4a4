# the trees below the taps and behind each clock gate are built one by one and differ in depth, so every
# group of registers (behind one gate, or a register of its own) is brought to the latest group with small
# cells in front of its gate; then the SRAM clocks are set a fixed lead ahead of the median register
set block [ord::get_db_block]

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return NULL
}

proc median {list} {
  set list [lsort -real $list]
  lindex $list [expr {[llength $list] / 2}]
}

# clock arrivals of the registers of clk, by the input pin that a delay cell goes in front of: the CLK pin
# of the nearest clock gate above, else the register's own
proc group_arrivals {} {
  set block [ord::get_db_block]
  set groups {}
  foreach reg [all_registers -clock clk -edge_triggered] {
    set name [get_full_name $reg]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set anchor [$inst findITerm CLK]
    set net [$anchor getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
      set pin [driver_of $net]
      if {$pin eq "NULL"} break
      set cell [$pin getInst]
      if {[string match sg13g2_*lgcp_* [[$cell getMaster] getName]]} {
        set anchor [$cell findITerm CLK]
        break
      }
      if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [[$cell getMaster] getName]] || [string match clock_trunk_* [$cell getName]]} break
      set net [[$cell findITerm A] getNet]
    }
    dict lappend groups [$anchor getName] [get_property [get_pins $name/CLK] arrival_max_rise]
  }
  return $groups
}

# a delay cell between the input pin and its net
proc add_delay {pin name master} {
  set block [ord::get_db_block]
  set net [$pin getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  $pin disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  $pin connect $out
  set box [[$pin getInst] getBBox]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
}

proc find_iterm {name} {
  set split [string last / $name]
  [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]] findITerm [string range $name [expr {$split + 1}] end]
}

# every group is brought to the latest one; the few registers of the report divider and launch paths, which
# sit on the falling edge, are left out by the median
set groups [group_arrivals]
set medians [lsort -real [lmap {anchor list} $groups { median $list }]]
set target [lindex $medians [expr {int(0.98 * ([llength $medians] - 1))}]]
puts [format "clock_balance: %d groups, medians %.3f to %.3f ns, aimed at %.3f ns" [dict size $groups] \
  [lindex $medians 0] [lindex $medians end] $target]
set added 0
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set changed 0
  dict for {anchor list} $groups {
    set lag [expr {$target - [median $list]}]
    if {$lag <= 0.05} continue
    set master [expr {$lag > 0.3 ? $::env(CLOCK_COARSE_DELAY_CELL) : $::env(CLOCK_DELAY_CELL)}]
    add_delay [find_iterm $anchor] clock_balance_${round}_$added $master
    incr added
    set changed 1
  }
  if {!$changed} break
  estimate_parasitics -placement
  set groups [group_arrivals]
}
set medians [lsort -real [lmap {anchor list} $groups { median $list }]]
puts [format "clock_balance: %d delay cells, group medians now %.3f to %.3f ns" $added [lindex $medians 0] [lindex $medians end]]

set arrivals {}
dict for {anchor list} $groups { lappend arrivals {*}$list }
set target [expr {[median $arrivals] - $::env(SRAM_CLOCK_LEAD)}]
puts [format "clock_balance: registers of clk at %.3f ns (median), SRAM clock pins aimed at %.3f ns" [median $arrivals] $target]
foreach buffer [$block getInsts] {
  if {![string match clock_sram_* [$buffer getName]]} continue
  set sram_pin ""
  foreach pin [[[$buffer findITerm X] getNet] getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "A_CLK"} { set sram_pin [$pin getName] }
  }
  set count 0
  while {[set lag [expr {$target - [get_property [get_pins $sram_pin] arrival_max_rise]}]] > 0.05 && $count < 12} {
    set master [expr {$lag > 0.3 ? $::env(CLOCK_COARSE_DELAY_CELL) : $::env(CLOCK_DELAY_CELL)}]
    add_delay [$buffer findITerm A] "[$buffer getName]_delay_$count" $master
    estimate_parasitics -placement
    incr count
  }
  puts [format "clock_balance: %s at %.3f ns after %d delay cells" $sram_pin [get_property [get_pins $sram_pin] arrival_max_rise] $count]
}
