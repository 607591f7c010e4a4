# the limits stage's search for cells without a load, alone, on LOADLESS_DB; LOADLESS_ADD=1 first adds one
# unnamed cell whose output drives nothing. Exits 1 if a cell without a load is found or a keep name matches
# nothing.
source flow/loadless.tcl
read_db $::env(LOADLESS_DB)

if {[info exists ::env(LOADLESS_ADD)] && $::env(LOADLESS_ADD)} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_1] probe_without_load]
  puts "loadless_probe: added [$inst getName]"
}

if {[catch {loadless_keep_check} message]} {
  puts "loadless_probe: $message"
  exit 1
}
set found [lmap inst [loadless_cells] { $inst getName }]
puts "loadless_probe: [llength $found] cells without a load [lrange $found 0 9]"
exit [expr {[llength $found] ? 1 : 0}]
