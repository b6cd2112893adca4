set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/libraries.tcl
set_thread_count $threads
read_db $build/pdn.odb
read_sdc $::env(SDC)
# the layout leaves scan_en free, so that repair sees the slew on its tree; the sign-off modes hold it
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density -timing_driven

# scan chains
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $flow/scan_chains.tcl
stitch_chains $block u_turn

# scan_en tree
# the enable reaches every scan flop and clock gate, so it gets a tree of buffers clustered by place
set buffer_master [$db findMaster $scan_buffer]
set net [[$block findBTerm scan_en] getNet]
set level 0
while {1} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list {*}[location [$iterm getInst]] $iterm] }
  }
  if {[llength $sinks] <= $scan_fanout} {
    puts "scan: scan_en drives [llength $sinks] loads at level $level"
    break
  }
  set sinks [lsort -integer -index 0 $sinks]
  set groups [expr {([llength $sinks] + $scan_fanout - 1) / $scan_fanout}]
  set columns [expr {max(1, int(ceil(sqrt($groups / 4.0))) * 2)}]
  set per_column [expr {([llength $sinks] + $columns - 1) / $columns}]
  set index 0
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lsort -integer -index 1 [lrange $sinks [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set start 0} {$start < [llength $slice]} {incr start $scan_fanout} {
      set group [lrange $slice $start [expr {$start + $scan_fanout - 1}]]
      set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
      set branch [odb::dbNet_create $block "scan_en_${level}_$index"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink x y iterm
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
  }
  puts "scan: scan_en level $level has $index buffers"
  incr level
}

# a buffer at every port, after the chains and the enable tree have their ports
buffer_ports
detailed_placement

estimate_parasitics -placement
repair_design

# setup repair
# the scan flops' slower clock-to-output and setup, and the wires, show only now
repair_timing -setup -setup_margin 20

# an input whose port buffer the repairs took out, or that the port buffering passed over, gets one here,
# because every port must meet a buffer before the logic; in run r30 the setup repair took out haddr[2]'s
set port_buffer_master [lindex [get_lib_cells */BUFx3_ASAP7_75t_SL] 0]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk hclk}} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL"} { continue }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { incr logic }
  }
  if {!$logic} { continue }
  insert_buffer -buffer_cell $port_buffer_master -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
    -buffer_name input
  puts "place: [$bterm getName] buffered after the port buffering"
}
detailed_placement
check_placement -verbose

write_db $build/place.odb
write_def $build/place.def

# timing after placement
estimate_parasitics -placement
set report $build/place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -digits 1 >> $report
puts [exec cat $report]
