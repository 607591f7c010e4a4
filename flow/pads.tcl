set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows
set ring_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset

# pad instances: a signal pad by the port on its pad pin, a supply pad by its name
set pad_of_port {}
set pad_of_name {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm pad]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    foreach bterm [[$pin getNet] getBTerms] {
      dict set pad_of_port [$bterm getName] [$inst getName]
    }
  }
  regexp {^u_pad_([a-z0-9_]+)} [$inst getName] -> name
  dict set pad_of_name $name [$inst getName]
}

# positions 1 to 72, counter-clockwise from the west end of the south side
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set row_start [expr {$ring_offset + $::env(IO_LENGTH)}]
set per_side 18

set file [open $::env(PIN_ORDER)]
gets $file header
while {[gets $file line] >= 0} {
  lassign [split $line ,] position side kind name
  if {$kind eq "nc"} continue
  if {$kind in {in out}} {
    set inst [dict get $pad_of_port $name]
  } else {
    set inst [dict get $pad_of_name $name]
  }
  set index [expr {($position - 1) % $per_side}]
  set length [expr {$side in {south north} ? $die_width : $die_height}]
  set pitch [expr {($length - 2 * $row_start) / $per_side}]
  set center [expr {$row_start + ($index + 0.5) * $pitch}]
  if {$side in {north west}} {
    set center [expr {$length - $row_start - ($index + 0.5) * $pitch}]
  }
  set width [expr {double([[[$block findInst $inst] getMaster] getWidth]) / $dbu}]
  place_pad -row IO_[string toupper $side] -location [expr {round($center - $width / 2)}] $inst
}
close $file

# corners, filler and abutted rails; no-connect positions get filler too
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]] {*}[dict values $pad_of_name]
place_io_terminals -allow_non_top_layer [lmap inst [dict values $pad_of_port] { format "%s/pad" $inst }]

# one port shape for each signal, on TopMetal1 over the pad's own pin, since no signal may stand on TopMetal2
# and the router takes a single pin for each port
set top_signal [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
dict for {port inst} $pad_of_port {
  set bterm [$block findBTerm $port]
  set box [[[$block findInst $inst] findITerm pad] getBBox]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $top_signal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
}
remove_io_rows
