set flow [file dirname [info script]]
source $flow/settings.tcl
source [file join $flow .. tools layout.tcl]
set session_corners {slow}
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
# port register's tree buffer takes its input one buffer further up, and an early one's leaf takes one
# buffer more; the clock nets that changed are routed again
# a pull moves every register below that buffer, port registers on time among them, so it is made only
# where it brings the worst of those nearer the mean, and only one buffer of a branch moves in a round
# a register is never hung alone on the net above its leaf: run r18 did so, and the long stubs to the trunk
# nets gave clock slews of up to 216 ps against the 60 ps limit

# the buffer whose input a pull moves: the register's leaf, or the leaf above its clock gate
proc pull_node {pin} {
  set driver [net_driver [$pin getNet]]
  if {$driver eq ""} { return "" }
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} { return [pull_node [$driver findITerm CLK]] }
  if {![string match BUF* $master]} { return "" }
  set upper [net_driver [[$driver findITerm A] getNet]]
  if {$upper eq ""} { return "" }
  if {[string match ICG* [[$upper getMaster] getName]]} { return [pull_node [$upper findITerm CLK]] }
  if {![string match BUF* [[$upper getMaster] getName]]} { return "" }
  return $driver
}

# the gain of a pull is the delay of the buffer that it skips
proc pull_gain {node} {
  set upper [net_driver [[$node findITerm A] getNet]]
  expr {[middle_arrival [$node getName]/A slow] - [middle_arrival [$upper getName]/A slow]}
}

proc move_up {node} {
  set input [$node findITerm A]
  set lower [$input getNet]
  set target [[[net_driver $lower] findITerm A] getNet]
  $input disconnect
  $input connect $target
  list $node $lower $target
}

# tree cells above a register's clock pin
proc clock_path {pin} {
  set path {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver [$pin getNet]]
    if {$driver eq ""} { break }
    lappend path [$driver getName]
    set pin [$driver findITerm A]
    if {$pin eq "NULL"} { set pin [$driver findITerm CLK] }
    if {$pin eq "NULL"} { break }
  }
  return $path
}

# a register clocked earlier gives that much setup slack away on the paths into it
proc data_slack {name} {
  set worst 1e30
  foreach pin [get_pins -quiet $name/D] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc worst_port_register {port_pins} {
  set mean [mean_clock_arrival clk slow]
  set worst_offset 0
  set worst_name ""
  dict for {name pin} $port_pins {
    set offset [expr {[middle_arrival $name/CLK slow] - $mean}]
    if {abs($offset) > abs($worst_offset)} { set worst_offset $offset; set worst_name $name }
  }
  format "%+.1f ps (%s)" $worst_offset $worst_name
}

set port_register_window 25
set port_setup_reserve 20
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_pins [port_register_pins $block $port_inputs $port_outputs]
set index 0
for {set round 0} {$round < $port_register_rounds} {incr round} {
  signoff_estimate 0
  extract_for_timing
  set mean [mean_clock_arrival clk slow]
  set offsets [dict create]
  set paths [dict create]
  set worst_offset 0
  set worst_name ""
  dict for {name pin} $port_pins {
    set offset [expr {[middle_arrival $name/CLK slow] - $mean}]
    dict set offsets $name $offset
    dict set paths $name [clock_path $pin]
    if {abs($offset) > abs($worst_offset)} { set worst_offset $offset; set worst_name $name }
  }
  puts "eco: round $round, worst port register [format %+.1f $worst_offset] ps ($worst_name)"

  # pulls, latest first
  set moves {}
  set moved {}
  set kept 0
  set late 0
  foreach {name offset} [lsort -stride 2 -index 1 -real -decreasing $offsets] {
    if {$offset <= $port_register_window} { break }
    incr late
    set node [pull_node [dict get $port_pins $name]]
    if {$node eq "" || [$node getName] in $moved} { continue }
    set gain [pull_gain $node]
    set before 0.0
    set after 0.0
    set room 1e30
    set shared 0
    dict for {other path} $paths {
      if {[$node getName] ni $path} { continue }
      if {[llength [lmap cell $path { expr {$cell in $moved ? 1 : [continue]} }]]} { set shared 1 }
      set value [dict get $offsets $other]
      set before [expr {max($before, abs($value))}]
      set after [expr {max($after, abs($value - $gain))}]
      set room [expr {min($room, [data_slack $other] - $gain)}]
    }
    if {$shared || $after >= $before || $room < $port_setup_reserve} {
      incr kept
      continue
    }
    lappend moved [$node getName]
    lappend moves $node
  }

  # pushes, on leaves that no pull moves
  set early [dict create]
  dict for {name offset} $offsets {
    if {$offset >= -$port_register_window} { continue }
    set path [dict get $paths $name]
    if {[llength [lmap cell $path { expr {$cell in $moved ? 1 : [continue]} }]]} { continue }
    dict set early [[[dict get $port_pins $name] getNet] getName] [dict get $port_pins $name]
  }
  signoff_estimate $repair_estimate
  if {![llength $moves] && ![dict size $early]} { break }

  global_route -start_incremental
  set touched {}
  foreach node $moves {
    lappend touched {*}[lrange [move_up $node] 1 end]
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
  puts "eco: round $round, $late port registers late, [llength $moves] buffers pulled and $kept left out where the worst register below would not come nearer the mean or its data paths would keep under $port_setup_reserve ps of setup slack, [dict size $early] leaves early beyond $port_register_window ps, $index delayed in all, [llength [lsort -unique $touched]] nets routed again"
}
signoff_estimate 0
extract_for_timing
puts "eco: after the rounds, worst port register [worst_port_register $port_pins]"
signoff_estimate $repair_estimate

# last setup and limit misses at the slow corner, repaired on extracted wires and routed again; hold follows
# in a session of the fast corner
repair_routed $eco_setup_margin skip $build/eco_drc.rpt

# slews on the test_mode net
# test_mode is a constant in both modes, so no repair reads the slews of its net and buffers, but sign-off
# reads them with the constants left aside; at the 1.2 GHz grade its port buffer drove a 230 um wire to
# 0.344 ns at SS (run r61). A buffer of the net whose loads come near the limit takes the size twice as
# strong in its threshold voltage.
proc test_mode_buffers {block} {
  set found {}
  set nets [list [[$block findBTerm test_mode] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} { continue }
      lappend found [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $found
}

signoff_estimate 0
extract_for_timing
unset_case_analysis [get_ports test_mode]
set_max_transition [expr {$vt_slew_share * $slew_limit}] [current_design]
set test_buffers [test_mode_buffers $block]
set stronger {}
foreach name $test_buffers {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst < $vt_slew_share * $slew_limit} { continue }
  set master [[[$block findInst $name] getMaster] getName]
  if {![regexp {^BUFx([0-9]+)f?(_ASAP7_75t_[A-Z]+)$} $master -> drive vt]} { continue }
  set target [lindex [get_lib_cells -quiet [list */BUFx[expr {2 * $drive}]$vt */BUFx[expr {2 * $drive}]f$vt]] 0]
  if {$target eq ""} { continue }
  lappend stronger [list $name $master [get_name $target] [format %.0f $worst]]
}
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
if {[llength $stronger]} {
  global_route -start_incremental
  set touched {}
  foreach entry $stronger {
    lassign $entry name from to
    replace_cell [get_cells $name] [get_lib_cells */$to]
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched [$iterm getNet] }
    }
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/eco_test_mode_drc.rpt
}
puts "eco: [llength $test_buffers] buffers on test_mode, [llength $stronger] made stronger: $stronger"
signoff_estimate $repair_estimate
set markers [mend_route_markers]
puts "eco: $markers router markers left"

write_db $build/eco.odb
write_def $build/eco.def

extract_for_timing
set report $build/eco_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
puts [exec cat $report]
