set flow [file dirname [info script]]
source $flow/settings.tcl
source [file join $flow .. tools layout.tcl]
source $flow/corners.tcl
source $flow/route_settings.tcl
source $flow/scan_chains.tcl
source $flow/clock_tree.tcl
set_thread_count $threads
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# port registers onto the mean arrival
# routing moves the clocks of the port registers by tens of picoseconds, so on the extracted wires a late
# port register is pulled up one buffer and an early one's leaf takes one buffer more, and the clock nets
# that changed are routed again
# below a clock gate the leaf cannot move, so the gate's own clock pin is pulled with all that it clocks
proc pull_up_through_gate {pin} {
  set changed [pull_up $pin]
  if {[llength $changed]} { return $changed }
  set driver [net_driver [$pin getNet]]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return {} }
  set gate [net_driver [[$driver findITerm A] getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || $gate in $::gates_pulled} { return {} }
  lappend ::gates_pulled $gate
  pull_up [$gate findITerm CLK]
}

set port_register_window 25
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_pins [port_register_pins $block $port_inputs $port_outputs]
set index 0
for {set round 0} {$round < $port_register_rounds} {incr round} {
  signoff_estimate 0
  extract_for_timing
  set mean [mean_clock_arrival clk slow]
  set late {}
  set early [dict create]
  set worst_offset 0
  set worst_name ""
  dict for {name pin} $port_pins {
    set offset [expr {[middle_arrival $name/CLK slow] - $mean}]
    if {abs($offset) > abs($worst_offset)} { set worst_offset $offset; set worst_name $name }
    if {$offset > $port_register_window} {
      lappend late $pin
    } elseif {$offset < -$port_register_window} {
      dict set early [[$pin getNet] getName] $pin
    }
  }
  signoff_estimate 1
  puts "eco: round $round, worst port register [format %+.1f $worst_offset] ps ($worst_name)"
  if {![llength $late] && ![dict size $early]} { break }
  global_route -start_incremental
  set touched {}
  set pulled {}
  set ::gates_pulled {}
  foreach pin $late {
    set leaf [[$pin getNet] getName]
    dict unset early $leaf
    if {$leaf in $pulled} { continue }
    set changed [pull_up_through_gate $pin]
    if {![llength $changed]} { continue }
    lappend touched {*}[lrange $changed 1 end]
    lappend pulled $leaf
  }
  dict for {leaf pin} $early {
    lappend touched {*}[lrange [push_down $block $pin $delay_master $index] 1 end]
    incr index
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/eco_clock_drc.rpt
  puts "eco: round $round, [llength $late] port registers late and [dict size $early] leaves early beyond $port_register_window ps, $index delayed in all, [llength [lsort -unique $touched]] nets routed again"
}

# last setup, hold and limit misses, repaired on extracted wires and routed again
repair_routed $eco_setup_margin $hold_margin $build/eco_drc.rpt
set markers [mend_route_markers]
puts "eco: $markers router markers left"

write_db $build/eco.odb
write_def $build/eco.def

extract_for_timing
set report $build/eco_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1 >> $report
puts [exec cat $report]
