# the port whose clock reaches a flop, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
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

# a chain runs east along the lower half of its band and back west along the upper half, so that both
# of its ends lie near the scan ports on the west edge
proc median_y {flops} {
  set ys [lsort -integer [lmap inst $flops { lindex [location $inst] 1 }]]
  lindex $ys [expr {[llength $ys] / 2}]
}

proc u_turn {flops} {
  if {![llength $flops]} { return {} }
  set middle [median_y $flops]
  set outward {}
  set back {}
  foreach inst $flops {
    lassign [location $inst] x y
    if {$y < $middle} { lappend outward [list $x $inst] } else { lappend back [list $x $inst] }
  }
  concat [lmap entry [lsort -integer -index 0 $outward] { lindex $entry 1 }] \
    [lmap entry [lsort -integer -decreasing -index 0 $back] { lindex $entry 1 }]
}

# the same turn taken leaf by leaf of the clock tree
# neighbours on one leaf see no skew between them, so the chain needs hold buffers only where it passes
# from one leaf to the next
proc u_turn_leaves {flops} {
  if {![llength $flops]} { return {} }
  set middle [median_y $flops]
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set outward {}
  set back {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [location $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    if {$sum_y / [llength $members] < $middle} {
      lappend outward [list $x [lmap entry [lsort -integer -index 0 [lmap inst $members { list [lindex [location $inst] 0] $inst }]] { lindex $entry 1 }]]
    } else {
      lappend back [list $x [lmap entry [lsort -integer -decreasing -index 0 [lmap inst $members { list [lindex [location $inst] 0] $inst }]] { lindex $entry 1 }]]
    }
  }
  set order {}
  foreach entry [lsort -integer -index 0 $outward] { lappend order {*}[lindex $entry 1] }
  foreach entry [lsort -integer -decreasing -index 0 $back] { lappend order {*}[lindex $entry 1] }
  return $order
}

# the clock gate nearest above a flop, or none for a flop on the ungated tree
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set next [$driver findITerm A]
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# chains of the core clock made gate by gate
# skew between two flops under one gate is that of their leaves, so a chain passes between gates about once
# a gate, and the hold buffers of the scan links gather there; the gates follow the turn of the chain, and
# each run of neighbouring gates is taken latest clock first, so that a link between them is launched later
# than it is captured
proc gate_groups {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [clock_gate $inst] $inst
  }
  set entries {}
  dict for {gate members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [location $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend entries [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $gate $members]
  }
  return $entries
}

# the fabric clock's flops read no core clock arrival and keep their order by place
proc group_arrival {members} {
  if {![info exists ::clock_tree_built]} { return 0 }
  set inst [lindex $members 0]
  if {[clock_source [[$inst findITerm CLK] getNet]] ne "clk"} { return 0 }
  late_arrival [$inst getName]/CLK slow
}

proc u_turn_gates {flops} {
  global scan_gate_run
  if {![llength $flops]} { return {} }
  set middle [median_y $flops]
  set outward {}
  set back {}
  foreach entry [gate_groups $flops] {
    lassign $entry x y gate members
    if {$y < $middle} { lappend outward $entry } else { lappend back $entry }
  }
  set order {}
  foreach {half direction} [list [lsort -integer -index 0 $outward] -increasing [lsort -integer -decreasing -index 0 $back] -decreasing] {
    for {set first 0} {$first < [llength $half]} {incr first $scan_gate_run} {
      set run {}
      foreach entry [lrange $half $first [expr {$first + $scan_gate_run - 1}]] {
        lappend run [list [group_arrival [lindex $entry 3]] [lindex $entry 3]]
      }
      foreach entry [lsort -real -decreasing -index 0 $run] {
        lappend order {*}[u_turn_leaves_along [lindex $entry 1] $direction]
      }
    }
  }
  return $order
}

# a gate's flops leaf by leaf, along the chain's direction
proc u_turn_leaves_along {flops direction} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaves {}
  dict for {net members} $groups {
    set sorted [lsort $direction -integer -index 0 [lmap inst $members { list [lindex [location $inst] 0] $inst }]]
    lappend leaves [list [lindex $sorted 0 0] [lmap entry $sorted { lindex $entry 1 }]]
  }
  set order {}
  foreach entry [lsort $direction -integer -index 0 $leaves] { lappend order {*}[lindex $entry 1] }
  return $order
}

# the buffer that drives an output port, or none
proc port_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  return ""
}

# the net behind an input port's buffer, or the port's own net
proc port_side_net {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { return $output }
    }
  }
  return $net
}

# core flops into chains by whole clock gates, bands of gates from south to north, each chain filled to the
# length it would have in plain bands
proc gate_bands {core targets} {
  set groups [lsort -integer -index 1 [gate_groups $core]]
  set parts {}
  set part {}
  set chain 0
  foreach entry $groups {
    set members [lmap pair [lsort -integer -index 0 [lmap inst [lindex $entry 3] { list [lindex [location $inst] 1] $inst }]] { lindex $pair 1 }]
    while {[llength $members]} {
      set room [expr {[lindex $targets $chain] - [llength $part]}]
      if {$room <= 0 && $chain < [llength $targets] - 1} {
        lappend parts $part
        set part {}
        incr chain
        continue
      }
      if {$chain == [llength $targets] - 1} { set room [llength $members] }
      lappend part {*}[lrange $members 0 [expr {$room - 1}]]
      set members [lrange $members $room end]
    }
  }
  lappend parts $part
  while {[llength $parts] < [llength $targets]} { lappend parts {} }
  return $parts
}

# eight chains in bands from south to north, each ordered by the given proc; with gate bands the core
# flops go to chains by clock gate
proc stitch_chains {block order {bands plain}} {
  global scan_chains lockup_cell
  set flops {}
  set domain [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source ni {clk hclk}} { error "scan: no clock port found for [$inst getName]" }
    lappend flops [list [lindex [location $inst] 1] $inst]
    dict set domain $inst $source
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set lockup_master [[ord::get_db] findMaster $lockup_cell]
  set chain_lengths {}
  set lockups 0

  set core_parts {}
  set fabric_parts {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set core {}
    set fabric {}
    foreach entry [lrange $flops $first $last] {
      set inst [lindex $entry 1]
      if {[dict get $domain $inst] eq "clk"} { lappend core $inst } else { lappend fabric $inst }
    }
    lappend core_parts $core
    lappend fabric_parts $fabric
  }
  if {$bands eq "gates"} {
    set all_core [concat {*}$core_parts]
    set core_parts [gate_bands $all_core [lmap part $core_parts { llength $part }]]
  }

  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set core [lindex $core_parts $chain]
    set fabric [lindex $fabric_parts $chain]
    # the fabric flops sit between two halves of the core flops, at the turn near the east edge, so every
    # chain starts and ends on the core clock, which times scan_in and scan_out in both modes
    if {![llength $core]} { error "scan: chain $chain has no flop on the core clock" }
    set core [$order $core]
    set half [expr {[llength $core] / 2}]
    set sequence [concat [lrange $core 0 [expr {$half - 1}]] [$order $fabric] [lrange $core $half end]]
    # a synchronizer stage at the end would drive scan_out beside its next stage, so a plain flop ends the chain
    for {set index [expr {[llength $sequence] - 1}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $sequence $index]
      if {![string match *stage* [$candidate getName]] && [dict get $domain $candidate] eq "clk"} { break }
    }
    if {$index < 0} { error "scan: chain $chain has no plain flop on the core clock to end on" }
    set sequence [concat [lreplace $sequence $index $index] [list [lindex $sequence $index]]]
    lappend chain_lengths [llength $sequence]

    set previous [port_side_net [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set previous_inst ""
    foreach inst $sequence {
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

    # the chain end takes the place of the tie cell that held the output low, or drives the port's buffer
    set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_buffer [port_buffer $output]
    if {$port_buffer ne ""} {
      [$port_buffer findITerm A] connect $previous
      continue
    }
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
}

# every chain taken apart, with the latches and the buffers that served only the chains
proc unstitch_chains {block} {
  global scan_chains
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set port_buffer [port_buffer [$bterm getNet]]
    if {$port_buffer ne ""} {
      [$port_buffer findITerm A] disconnect
    } else {
      $bterm connect [odb::dbNet_create $block "scan_out_open_$chain"]
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      [$inst findITerm SI] disconnect
    } elseif {[string match scan_lockup_* [$inst getName]]} {
      set q [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
      if {$q ne "NULL"} { odb::dbNet_destroy $q }
    }
  }
  set removed 0
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} { continue }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { continue }
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL" && [llength [$input getBTerms]]} { continue }
      lappend dead $inst
    }
    if {![llength $dead]} { break }
    foreach inst $dead {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "scan: chains taken apart, $removed buffers that served only them removed"
}
