set flow [file dirname [info script]]
source $flow/settings.tcl
source [file join $flow .. tools layout.tcl]
set session_corners {fast}
source $flow/corners.tcl
source $flow/route_settings.tcl
set_thread_count $threads
read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# last hold misses at the fast corner alone, on extracted wires, with the timer's own reading
signoff_estimate 0
extract_for_timing
set report $build/eco_hold_timing.rpt
report_worst_slack -min -digits 1 > $report

# surplus hold cells out
# the hold stage pads on the global routes, and on the routed wires of run r43 most of its cells left 10 to
# 25 ps more hold slack than their own delay at the fast corner; each costs about 30 ps of setup at SS on
# every long path through it, which at the 1.2 GHz grade took the detection inputs 8.6 ps past their budget
# the cells with most to spare go first, each read again after the last removal; the rejoined nets are
# routed again
proc hold_surplus {name} {
  set output [get_pins $name/Y]
  set input [get_pins $name/A]
  set slack [get_property $output slack_min]
  if {$slack eq "INF"} { return "" }
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
  }
  expr {$slack - $delay}
}

if {$hold_trim} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { continue }
    set surplus [hold_surplus [$inst getName]]
    if {$surplus ne "" && $surplus >= $hold_trim_margin} { lappend candidates [list [$inst getName] $surplus] }
  }
  global_route -start_incremental
  set touched {}
  set removed 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $candidate 0]
    set surplus [hold_surplus $name]
    if {$surplus eq "" || $surplus < $hold_trim_margin} { continue }
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$input getBTerms]] || [llength [$output getBTerms]]} { continue }
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    foreach iterm $loads { $iterm disconnect }
    set touched [lsearch -all -inline -not -exact $touched [$output getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach iterm $loads { $iterm connect $input }
    lappend touched [$input getName]
    incr removed
  }
  set touched [lsort -unique $touched]
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/eco_hold_trim_drc.rpt
  extract_for_timing
  puts "eco_hold: $removed of [llength $candidates] hold cells with $hold_trim_margin ps to spare taken out, [llength $touched] nets routed again, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

# hold cells
# a hold buffer serves by its delay alone, so repair takes the library's RVT delay cells, which give about
# three times the delay of the smallest RVT buffer at the fast corner for 1.4 times its area and leak least;
# the fractional-drive rule of the other stages is for long nets, and these drive one short net
set_dont_use [get_lib_cells BUF*]
unset_dont_use [get_lib_cells HB*_ASAP7_75t_R]
# a hold cell on a port net delays every path from the port, so at the 1.2 GHz grade, where the repair
# at the fast corner alone took the detection inputs 15 ps past their budget at SS in run r41, the port nets
# take none and the repair pads the short branches behind the port buffers
# their buffers stay as they are too: the ECO's hold repair made port buffers the weakest delay cell, whose
# wire to the logic read 0.324 ns of slew at SS in run r47's sign-off and 0.435 ns in run r52
if {$hold_free_port_nets} {
  set port_nets [get_nets -of_objects [get_ports $port_inputs]]
  set_dont_touch $port_nets
  set_dont_touch [get_cells -of_objects [get_pins -of_objects $port_nets -filter "direction == input"]]
}
repair_routed $eco_setup_margin $eco_hold_margin $build/eco_hold_drc.rpt
set markers [mend_route_markers]
puts "eco_hold: $markers router markers left"

write_db $build/eco_hold.odb
write_def $build/eco_hold.def

extract_for_timing
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report
puts [exec cat $report]
