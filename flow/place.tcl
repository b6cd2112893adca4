set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/libraries.tcl
set_thread_count $threads
read_db $build/pdn.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density -timing_driven

# scan chains
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the port whose clock reaches a flop, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} { set next [$driver findITerm A] }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# snake order in bands of a few rows, so that successive flops of a chain are neighbours
proc snake {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $entry 2 }
}

set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni {clk hclk}} { error "place: no clock port found for [$inst getName]" }
  lappend flops [list [lindex [location $inst] 0] $inst]
  dict set domain $inst $source
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set band [expr {round(4.0 * $dbu)}]
set lockup_master [$db findMaster $lockup_cell]
set chain_lengths {}
set lockups 0

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set core {}
  set fabric {}
  foreach entry [lrange $flops $first $last] {
    set inst [lindex $entry 1]
    if {[dict get $domain $inst] eq "clk"} { lappend core $inst } else { lappend fabric $inst }
  }
  # the fabric flops sit between two halves of the core flops, so every chain starts and ends on the core
  # clock, which times scan_in and scan_out in both modes
  if {![llength $core]} { error "place: chain $chain has no flop on the core clock" }
  set core [snake $core $band]
  set half [expr {[llength $core] / 2}]
  set order [concat [lrange $core 0 [expr {$half - 1}]] [snake $fabric $band] [lrange $core $half end]]
  # a synchronizer stage at the end would drive scan_out beside its next stage, so a plain flop ends the chain
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set candidate [lindex $order $index]
    if {![string match *stage* [$candidate getName]] && [dict get $domain $candidate] eq "clk"} { break }
  }
  if {$index < 0} { error "place: chain $chain has no plain flop on the core clock to end on" }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  lappend chain_lengths [llength $order]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_inst ""
  foreach inst $order {
    # a lockup latch on the launching clock holds the bit for half a cycle where the chain passes to the
    # other clock, since the two trees are not balanced against each other
    if {$previous_inst ne "" && [dict get $domain $inst] ne [dict get $domain $previous_inst]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $previous
      lassign [location $previous_inst] x0 y0
      lassign [location $inst] x1 y1
      $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
    set previous_inst $inst
  }

  # the chain end takes the place of the tie cell that held the output low
  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$output getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set end [$output getBTerms]
  foreach bterm $end { $bterm connect $previous }
  odb::dbNet_destroy $output
}
puts "scan: $total flops in chains of [join $chain_lengths {, }], $lockups lockup latches"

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

estimate_parasitics -placement
repair_design

# setup repair
# the scan flops' slower clock-to-output and setup, and the wires, show only now
repair_timing -setup -setup_margin 20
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
