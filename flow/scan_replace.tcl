source [file join [file dirname [info script]] scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# scan_en as the core sees it, behind its input pad
foreach pin [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[[[$pin getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
    set scan_enable [[[$pin getInst] findITerm p2c] getNet]
  }
}
# every flop becomes its scan twin; scan data loops on the flop's own output until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $::scan_twin $name]} continue
  set pins {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} { dict set pins [[$pin getMTerm] getName] [$pin getNet] }
  }
  if {![dict exists $pins Q]} {
    dict set pins Q [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }

  # the scan master has other pins, so the flop is made anew under its own name
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $::scan_twin $name]] $inst_name]
  dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [dict get $pins Q]
  incr swapped
}
puts "scan_replace: $swapped flops swapped"
