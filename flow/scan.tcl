set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/libraries.tcl
source $flow/scan_cells.tcl
set_thread_count $threads
read_db $build/floorplan.odb

# scan replacement
# the scan flop has other pins than the flop it replaces, so each one is made anew, takes over the
# connections and the name, and has its enable tied to scan_en until placement builds that net's tree
set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_cell]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [scan_candidates $block] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { continue }
  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  incr replaced
}
puts "scan: $replaced flops replaced by $scan_cell"

write_db $build/scan.odb
write_def $build/scan.def
