source scripts/handoff_load.tcl

puts "views: [llength [get_cells *]] cells, [llength [all_clocks]] clocks in mode $mode"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# the chip's own models, read back as a library
foreach liberty $::env(HANDOFF_LIBERTIES) {
  read_liberty $liberty
  set cells [get_lib_cells -quiet [file rootname [file tail $liberty]]/grodno]
  if {[llength $cells] != 1} { error "$liberty holds no cell grodno" }
  puts "read [file tail $liberty]: cell grodno with [llength [get_lib_pins -of_objects $cells]] pins"
}
