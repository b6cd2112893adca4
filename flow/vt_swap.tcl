# threshold voltages by slack on the routed database
# Setup repair after the tree leaves SLVT and LVT cells on paths that have slack by the time the design is
# routed, and they leak most of the idle power (at SS an SLVT cell leaks about ten times an LVT cell, and an
# LVT cell six times an RVT cell). Each such cell takes its twin one step slower, SLVT to LVT and LVT to RVT,
# where the extracted setup slack at the slow corner allows it; the twins share footprint and pins, so no
# wire changes. Drivers whose slew comes
# near its limit go the other way, to a faster twin; the test nets count too, since sign-off reads their slews
# with the modes' constants left aside.
set flow [file dirname [info script]]
source $flow/settings.tcl
source [file join $flow .. tools layout.tcl]
set session_corners {slow}
source $flow/corners.tcl
source $flow/route_settings.tcl
set_thread_count $threads
read_db $build/eco_hold.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
signoff_estimate 0
extract_for_timing

set block [ord::get_db_block]
set faster {_R _L _L _SL}

proc twin {master suffixes} {
  foreach {from to} $suffixes {
    if {[regsub "${from}\$" $master $to name]} {
      set cell [get_lib_cells -quiet */$name]
      if {[llength $cell] && ![get_property [lindex $cell 0] dont_use]} { return $name }
      return ""
    }
  }
  return ""
}

# cells of the clock network, clock gates, ties and fill keep their voltage
# a register's own clock pin does not make it part of the network: the twins' clock pins differ by a few
# hundredths of a femtofarad, and release 1.0 left 1,175 SLVT registers that leaked 9% of the idle power
proc swappable {inst} {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_* $master]} { return 0 }
  if {[regexp {^(ICG|TIE|TAP|FILL|DECAP)} $master]} { return 0 }
  if {[$inst isDoNotTouch]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { continue }
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|DLL)} $master]} { continue }
    return 0
  }
  return 1
}

proc worst_setup {} { sta::time_sta_ui [sta::worst_slack_cmd max] }
proc worst_hold {} { sta::time_sta_ui [sta::worst_slack_cmd min] }

# the worst slack through a cell's outputs and, for a register, at its data inputs
proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[regexp {/CLK$} [get_full_name $pin]]} { continue }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc swap {inst master} {
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  return $old
}

# the late paths below the floor give back the cells of this batch that lie on them, then those that load
# their nets, whose input pins the slower twin may have made heavier, and then those on any net of the
# path's cells: the timer carries the worst slew over all of a cell's inputs to its output, so a slower
# driver of a side input slows the path too (run r33 gave back 32,036 of 32,046 LVT cells a tenth at a time
# for want of this reach); a batch that still leaves the worst slack under the limit gives back the rest a
# tenth at a time, the cells chosen with the least slack first
proc give_back {batch floor limit slacks} {
  set returned 0
  foreach reach {path loads sides} {
    for {set round 0} {$round < 20 && [worst_setup] < $floor} {incr round} {
      set ends [find_timing_paths -path_delay max -slack_max $floor -group_path_count 2000 -endpoint_path_count 1]
      set found 0
      foreach end $ends {
        set pins [[$end path] pins]
        if {$reach eq "loads"} {
          set pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pins]]
        } elseif {$reach eq "sides"} {
          set pins [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pins]]
          set pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pins]]
        }
        foreach pin $pins {
          set cell [get_cells -quiet -of_objects $pin]
          if {![llength $cell]} { continue }
          set inst [[ord::get_db_block] findInst [get_full_name $cell]]
          if {$inst eq "NULL" || ![dict exists $batch $inst]} { continue }
          swap $inst [dict get $batch $inst]
          dict unset batch $inst
          incr returned
          incr found
        }
      }
      if {!$found} { break }
    }
  }
  set rest [lsort -real -index 1 [lmap inst [dict keys $batch] { list $inst [dict get $slacks $inst] }]]
  set step [expr {max(1, [llength $rest] / 10)}]
  for {set first 0} {$first < [llength $rest] && [worst_setup] < $limit} {incr first $step} {
    foreach entry [lrange $rest $first [expr {$first + $step - 1}]] {
      set inst [lindex $entry 0]
      swap $inst [dict get $batch $inst]
      incr returned
    }
  }
  return $returned
}

set start_setup [worst_setup]
set start_hold [worst_hold]
puts "vt: start, setup [format %.1f $start_setup] ps, hold [format %.1f $start_hold] ps"

# the swaps may take the worst slack down to the floor, or to where it starts if that is lower, less a tenth
# of a picosecond: a swapped cell beside a path still changes the slews on it by that much
set limit [expr {min($vt_slack_floor, $start_setup) - 0.1}]

# SLVT cells first, since each saves about ten times what an LVT cell does; LVT cells then take the slack left
# a threshold's cells go in vt_swap_parts interleaved parts, each chosen on the slacks that the parts before it
# left, so that a path takes only some of its cells at a time; taken all at once, the cells of a path with
# 100 ps to spare overran it together and were all given back
set swapped 0
foreach {step slower} {SLVT {_SL _L} LVT {_L _R}} {
  set candidates {}
  foreach inst [$block getInsts] {
    set target [twin [[$inst getMaster] getName] $slower]
    if {$target eq "" || ![swappable $inst]} { continue }
    lappend candidates $inst $target
  }
  foreach threshold $vt_swap_thresholds {
    set chosen_all 0
    set returned_all 0
    for {set part 0} {$part < $vt_swap_parts} {incr part} {
      # slacks are read before any cell of the part changes
      set chosen {}
      set slacks [dict create]
      set index 0
      foreach {inst target} $candidates {
        if {[incr index] % $vt_swap_parts != $part} { continue }
        if {[[$inst getMaster] getName] eq $target} { continue }
        set slack [cell_slack $inst]
        if {$slack < $threshold} { continue }
        lappend chosen $inst $target
        dict set slacks $inst $slack
      }
      set batch [dict create]
      foreach {inst target} $chosen { dict set batch $inst [swap $inst $target] }
      set returned [give_back $batch $vt_slack_floor $limit $slacks]
      incr chosen_all [dict size $batch]
      incr returned_all $returned
    }
    incr swapped [expr {$chosen_all - $returned_all}]
    puts "vt: $step above [format %.0f $threshold] ps, $chosen_all cells one step slower, $returned_all given back, setup [format %.1f [worst_setup]] ps"
  }
}
if {[worst_setup] < $limit} {
  puts "Error: vt: setup slack [format %.1f [worst_setup]] ps is under the floor of $vt_slack_floor ps"
  exit 1
}

# slews near the limit, with the test nets timed as well
# the limit is tightened to a share of the libraries' for this search, and the report lists the pins over it
unset_case_analysis [get_ports {test_mode scan_en}]
set_max_transition [expr {$vt_slew_share * $slew_limit}] [current_design]
proc near_slew_limit {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return $pins
}
set strengthened 0
set left {}
for {set round 0} {$round < 3} {incr round} {
  set pins [near_slew_limit]
  if {![llength $pins]} { break }
  set drivers {}
  foreach name $pins {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {![llength $net]} { continue }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set left {}
  foreach name [lsort -unique $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    set target [twin [[$inst getMaster] getName] $faster]
    if {$target eq "" || ![swappable $inst]} {
      lappend left $name
      continue
    }
    swap $inst $target
    incr strengthened
  }
  puts "vt: slew round $round, [llength $pins] pins over [format %.0f [expr {$vt_slew_share * $slew_limit}]] ps, $strengthened drivers faster so far"
}
set left [near_slew_limit]
puts "vt: [llength $left] pins left over [format %.0f [expr {$vt_slew_share * $slew_limit}]] ps: $left"

# the modes' constants again, for the reports
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set end_setup [worst_setup]
set end_hold [worst_hold]
set counts [dict create SL 0 L 0 R 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
}
puts "vt: $swapped cells one step slower, $strengthened drivers faster; setup [format %.1f $end_setup] ps, hold [format %.1f $end_hold] ps; cells SLVT [dict get $counts SL], LVT [dict get $counts L], RVT [dict get $counts R]"
if {$end_hold < 0 && $end_hold < $start_hold} {
  puts "Error: vt: hold slack [format %.1f $end_hold] ps after the swap"
  exit 1
}

write_db $build/vt.odb
write_def $build/vt.def
