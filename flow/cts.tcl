set flow [file dirname [info script]]
source $flow/settings.tcl
source [file join $flow .. tools layout.tcl]
source $flow/corners.tcl
set_thread_count $threads
read_db $build/place.odb
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
signoff_estimate $repair_estimate

source $flow/scan_chains.tcl
source $flow/clock_tree.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the platform's clock wire estimate is far above the upper layers that the tree takes
set_wire_rc -clock -layer $clock_estimate_layer

# SRAM clock pins off the tree
# the tree builder would put the macros on a tree of their own, clocked apart from the registers that
# they talk to, so their pins join the register tree once it is built
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} { error "cts: [$inst getName] has no clock" }
  lappend sram_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}

build_clock_trees $clock_buffers $clock_root_buffer $clock_max_skew $clock_max_slew

# SRAM clock pins onto the register tree
# each macro gets a buffer of its own beside its clock pin, fed from a net of the ungated tree that
# arrives at the macro's own target; the first target leads the registers' mean arrival by sram_clock_lead
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
set register_mean [mean_clock_arrival clk slow]
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![ungated $net]} { continue }
  lassign [$driver getLocation] x y
  lappend taps [list $net $x $y [late_arrival [$driver getName]/Y slow]]
}

proc best_tap {pin target} {
  global taps sram_buffer_delay sram_tap_cost dbu
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_cost 0
  foreach tap $taps {
    lassign $tap net tx ty arrival
    set distance [expr {double(abs($tx - $x) + abs($ty - $y)) / $dbu}]
    set cost [expr {abs($arrival + $sram_buffer_delay - $target) + $distance * $sram_tap_cost}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# a macro still clocked late takes its buffer's input one level further up the tree
proc raise_late_taps {targets} {
  global block sram_pins sram_clock_tolerance
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set moved 0
    for {set index 0} {$index < [llength $sram_pins]} {incr index} {
      set buffer [$block findInst "sram_clock_buffer_$index"]
      set arrival [late_arrival [[[lindex $sram_pins $index 0] getInst] getName]/clk slow]
      if {$arrival <= [lindex $targets $index] + $sram_clock_tolerance} { continue }
      set driver [net_driver [[$buffer findITerm A] getNet]]
      if {$driver eq "" || ![tree_cell $driver]} { continue }
      set upper [[$driver findITerm A] getNet]
      if {$upper eq "NULL" || ![ungated $upper]} { continue }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $upper
      incr moved
    }
    if {!$moved} { break }
  }
}

# a macro clocked early takes its buffer's input one level further down the tree, from the tree buffer below
# its tap that lies nearest to it; the read data leave the macro 196 ps after its clock, but a macro tapped
# 66 ps ahead of its target left its read registers, two gates further down, 11 ps short of hold at SS
proc lower_early_taps {targets} {
  global block sram_pins sram_clock_tolerance
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set moved 0
    for {set index 0} {$index < [llength $sram_pins]} {incr index} {
      set pin [lindex $sram_pins $index 0]
      set buffer [$block findInst "sram_clock_buffer_$index"]
      set arrival [late_arrival [[$pin getInst] getName]/clk slow]
      if {$arrival >= [lindex $targets $index] - $sram_clock_tolerance} { continue }
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set lower ""
      set nearest 0
      foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {![tree_cell $inst] || [string match sram_clock_buffer_* [$inst getName]]} { continue }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} { continue }
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$lower eq "" || $distance < $nearest} {
          set lower $net
          set nearest $distance
        }
      }
      if {$lower eq ""} { continue }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $lower
      incr moved
    }
    if {!$moved} { break }
  }
}

set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set targets {}
set index 0
foreach entry $sram_pins {
  set pin [lindex $entry 0]
  set target [expr {$register_mean - $sram_clock_lead}]
  lappend targets $target
  set box [$pin getBBox]
  set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [best_tap $pin $target]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement
raise_late_taps $targets

# each macro's lead from its own hold
# the lead that a macro needs at a corner is its lead there less the hold slack of its inputs, plus a
# margin for the repairs to come; the read data leave the macro 196 ps after its clock at the earliest, so
# they ask for no lead; each macro then takes the larger need of the two corners, at SS, and a tap to match
estimate_parasitics -placement
signoff_estimate 0
set mean_fast [mean_clock_arrival clk fast]
set retargeted {}
for {set index 0} {$index < [llength $sram_pins]} {incr index} {
  set macro [[[lindex $sram_pins $index 0] getInst] getName]
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  set need 0.0
  foreach {corner mean} [list slow $register_mean fast $mean_fast] {
    set ends [find_timing_paths -to $inputs -path_delay min -scene $corner -group_path_count 1]
    if {![llength $ends]} { error "cts: no hold path into $macro at $corner" }
    set slack [get_property [lindex $ends 0] slack]
    set lead [expr {$mean - [late_arrival $macro/clk $corner]}]
    set need [expr {max($need, ($lead - $slack + $sram_hold_margin) * $register_mean / $mean)}]
  }
  set target [expr {$register_mean - $need}]
  lset targets $index $target
  set buffer [$block findInst "sram_clock_buffer_$index"]
  set tap [best_tap [lindex $sram_pins $index 0] $target]
  if {$tap ne [[$buffer findITerm A] getNet]} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
  }
  lappend retargeted [format "%s %.1f" $macro $need]
}
signoff_estimate $repair_estimate
puts "cts: SRAM leads needed at SS, ps: [join $retargeted {, }]"
raise_late_taps $targets
lower_early_taps $targets
estimate_parasitics -placement
foreach entry $sram_pins {
  set pin [lindex $entry 0]
  set name [[$pin getInst] getName]/clk
  puts [format "cts: %s at %.1f ps, registers at %.1f ps" $name [late_arrival $name slow] $register_mean]
}

# registers at the ports near the mean arrival
# a port register that the tree clocks after the mean takes the input of its leaf buffer one buffer further up,
# because port budgets count from the mean arrival and late input registers cost hold buffers at the edge
set port_pins [port_register_pins $block $port_inputs $port_outputs]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set pulled {}
  dict for {name pin} $port_pins {
    if {[middle_arrival $name/CLK slow] - $mean <= $port_register_late} { continue }
    set leaf [[$pin getNet] getName]
    if {[dict exists $pulled $leaf]} { continue }
    set moved [pull_up $pin $port_pull_loads]
    if {[llength $moved]} { dict set pulled $leaf [[lindex $moved 0] getName] }
  }
  puts "cts: [dict size $pulled] leaves of port registers pulled up in round $round"
  if {![dict size $pulled]} { break }
}

# scan chains again, now leaf by leaf
unstitch_chains $block
stitch_chains $block u_turn_gates gates
detailed_placement

# trunk on the upper layers with double spacing
# every clock net that feeds only other tree cells is part of the trunk
create_ndr -name clock_trunk -spacing *2 -width *1
set trunk {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set loads 0
  set tree_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    incr loads
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} { incr tree_loads }
  }
  if {$loads && $loads == $tree_loads} { lappend trunk $net }
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
keep_net_layers $clock_trunk_layers [lmap net $trunk { get_nets [$net getName] }]
puts "cts: [llength $trunk] trunk nets on $clock_trunk_layers"

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $build/cts_tree.odb

repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

write_db $build/cts.odb
write_def $build/cts.def

# timing after the tree
estimate_parasitics -placement
set report $build/cts_timing.rpt
report_clock_skew > $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -corner fast -digits 1 >> $report
puts [exec cat $report]
