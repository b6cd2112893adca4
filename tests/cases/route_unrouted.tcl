source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow libraries.tcl]
read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]

# the wire of one routed data net is taken away
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  if {[llength [$net getITerms]] < 3} { continue }
  odb::dbWire_destroy [$net getWire]
  puts "fault: wire of [$net getName] removed"
  break
}
write_db $::env(FAULT_DB)
