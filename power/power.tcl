set flow [file join [file dirname [info script]] .. flow]
source $flow/settings.tcl
source $flow/libraries.tcl
set_thread_count $threads
read_db $build/place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set activity_dir $::env(POWER_DIR)
set runs {workload partial idle}
set limits {partial 0.25 idle 0.15}
set block [ord::get_db_block]

# netlist pins by simulated name
# synthesis keeps each register bit as one flop named after it, with a suffix, and most flops drive QN
set registers [dict create]
set register_tops [dict create]
set instances [dict create]
set gates {}
set kinds [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} {
    set lib_cell [get_lib_cells -quiet */$master]
    if {![llength $lib_cell]} {
      dict set kinds $master other
    } elseif {[get_property $lib_cell is_clock_gate]} {
      dict set kinds $master gate
    } elseif {[get_property $lib_cell is_sequential]} {
      dict set kinds $master sequential
    } else {
      dict set kinds $master other
    }
  }
  if {[dict get $kinds $master] eq "gate"} { lappend gates $inst }
  if {[dict get $kinds $master] eq "sequential" && [regexp {^(.+)\$_[A-Z0-9_]+_$} $name -> register]} {
    if {[$inst findITerm QN] ne "NULL"} {
      dict set registers $register [list $name QN 1]
    } elseif {[$inst findITerm Q] ne "NULL"} {
      dict set registers $register [list $name Q 0]
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $register -> base index]} {
      if {![dict exists $register_tops $base] || [dict get $register_tops $base] < $index} {
        dict set register_tops $base $index
      }
    }
  } else {
    dict set instances $name $inst
  }
}

proc escaped {name} {
  string map {[ {\[} ] {\]}} $name
}

proc entry {name high toggles duration} {
  format "(%s (T0 %d) (T1 %d) (TC %d))" [escaped $name] [expr {$duration - $high}] $high $toggles
}

# the simulator's file names the design's scopes; the router's netlist is flat, so every bit that
# has a flop, a port or a pin of a named cell is written again under the netlist's names
proc translate {run} {
  global activity_dir block registers register_tops instances
  set source $activity_dir/$run.saif
  set window [dict create]
  set window_file [open $source.window]
  foreach {key value} [read $window_file] { dict set window $key $value }
  close $window_file

  set ports {}
  set toggle_counts [dict create]
  set pins [dict create]
  set driven [dict create]
  set records {}
  set widths [dict create]
  set scope {}
  set in_net 0
  set input [open $source]
  while {[gets $input line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s*(\S+)\)} $line -> timescale] && $timescale ne "1ps"} {
      error "power: $source has time unit $timescale, not 1ps"
    }
    if {[regexp {^\(DURATION (\d+)\)} $line -> end]} {
      if {abs($end - [dict get $window close_ps]) > 1000} {
        error "power: $source ends at $end ps, its window at [dict get $window close_ps] ps"
      }
      set duration [expr {$end - [dict get $window open_ps]}]
    }
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend scope $name
      continue
    }
    if {$line eq "(NET"} {
      set in_net 1
      continue
    }
    if {$line eq ")"} {
      if {$in_net} { set in_net 0 } else { set scope [lrange $scope 0 end-1] }
      continue
    }
    if {!$in_net || [lrange $scope 0 2] ne {monoceros_activity tb dut}} { continue }
    if {![regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$} $line -> name high toggles]} {
      error "power: unread line in $source: $line"
    }
    if {$high > $duration} { error "power: $name is high for longer than the window in $source" }
    set name [string map {\\ {}} $name]
    set path [join [lrange $scope 3 end] .]
    set full [expr {$path eq "" ? $name : "$path.$name"}]
    lappend records [list $path $name $full $high $toggles]
    if {[regexp {^(.*)\[([0-9]+)\]$} $full -> base index]} {
      if {![dict exists $widths $base] || [dict get $widths $base] <= $index} { dict set widths $base [expr {$index + 1}] }
    }
  }
  close $input

  # the simulator numbers the bits of a vector from its lowest, whatever its range, so a register
  # declared as [10:1] is found by the highest bit that synthesis kept; a vector whose top bit
  # synthesis removed is taken to start at 0
  set offsets [dict create]
  dict for {base width} $widths {
    if {[dict exists $register_tops $base] && [dict get $register_tops $base] >= $width} {
      dict set offsets $base [expr {[dict get $register_tops $base] - $width + 1}]
    }
  }

  foreach record $records {
    lassign $record path name full high toggles
    if {[regexp {^(.*)\[([0-9]+)\]$} $full -> base index] && [dict exists $offsets $base]} {
      set full "$base\[[expr {$index + [dict get $offsets $base]}]\]"
    }
    if {$path eq "" && [$block findBTerm $name] ne "NULL"} {
      lappend ports [entry $name $high $toggles $duration]
      dict set toggle_counts $name $toggles
      dict set driven $name port
    } elseif {[dict exists $registers $full]} {
      lassign [dict get $registers $full] inst pin inverted
      if {$inverted} { set high [expr {$duration - $high}] }
      dict lappend pins $inst [entry $pin $high $toggles $duration]
      dict set driven $inst/$pin register
    } elseif {$path ne "" && [dict exists $instances $path] && [[dict get $instances $path] findITerm $name] ne "NULL"} {
      dict lappend pins $path [entry $name $high $toggles $duration]
      dict set toggle_counts $path/$name $toggles
      dict set driven $path/$name cell
    }
  }

  set target $activity_dir/$run.netlist.saif
  set output [open $target w]
  puts $output "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )"
  puts $output "(TIMESCALE 1 ps)\n(DURATION $duration)\n(INSTANCE monoceros\n(NET"
  puts $output [join $ports \n]
  puts $output ")"
  dict for {inst entries} $pins {
    puts $output "(INSTANCE $inst\n(NET\n[join $entries \n]\n)\n)"
  }
  puts $output ")\n)"
  close $output

  set flops 0
  set missing {}
  dict for {register value} $registers {
    lassign $value inst pin
    if {[dict exists $driven $inst/$pin]} { incr flops } else { lappend missing $register }
  }
  puts [format "power: %s window %.1f ns, %d simulated bits, %d ports, %d of %d flops and %d other cells matched, %d vectors renumbered" \
    $run [expr {$duration / 1000.0}] [llength $records] [llength $ports] $flops [dict size $registers] \
    [expr {[dict size $pins] - $flops}] [dict size $offsets]]
  foreach register [lrange $missing 0 9] { puts "power: no activity for flop $register" }
  if {$flops < 0.99 * [dict size $registers]} {
    error "power: $run gives activity to fewer than 99% of the flops"
  }
  dict create file $target driven $driven toggle_counts $toggle_counts duration $duration
}

# nets whose driver took its activity from the simulation
proc annotated_nets {driven} {
  global block
  set total 0
  set pins 0
  set counts [dict create port 0 register 0 cell 0]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    incr total
    incr pins [llength [$net getITerms]]
    incr pins [llength [$net getBTerms]]
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      if {[$bterm getIoType] eq "INPUT" && [dict exists $driven $name]} { dict incr counts port }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      if {[dict exists $driven $pin]} { dict incr counts [dict get $driven $pin] }
    }
  }
  list $total $pins $counts
}

# clock nets
# with ideal clocks the router gives a clock net no wire, so the wires are estimated once with
# propagated clocks; a net from a clock port has no driving cell either, so its pins count too
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scene [sta::cmd_scene]
set clock_loads [dict create]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    set net [get_nets [escaped $name]]
    dict set clock_loads $name [expr {[$net pin_capacitance $scene max] + [$net wire_capacitance $scene max]}]
  }
}
foreach inst $gates {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set net [get_nets [escaped [string map {\\ {}} [[$iterm getNet] getName]]]]
    set pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    dict set clock_loads $pin [$net wire_capacitance $scene max]
  }
}
unset_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_capacitance 0.0
dict for {driver capacitance} $clock_loads { set clock_capacitance [expr {$clock_capacitance + $capacitance}] }
puts [format "power: %d clock nets, %.3f pF of wire and root pins" [dict size $clock_loads] [expr {$clock_capacitance * 1e12}]]

set supply [[[lindex [get_libs] 0] default_operating_conditions] voltage]
set results [dict create]
foreach run $runs {
  set activity [translate $run]
  read_saif -scope monoceros [dict get $activity file]
  report_activity_annotation
  lassign [annotated_nets [dict get $activity driven]] nets pins counts
  set annotated [expr {[dict get $counts port] + [dict get $counts register] + [dict get $counts cell]}]
  set annotated_pins [dict size [dict get $activity driven]]
  puts [format "power: %s nets from the simulation %d of %d (%.1f%%): %d ports, %d flop outputs, %d clock gate and macro outputs" \
    $run $annotated $nets [expr {100.0 * $annotated / $nets}] \
    [dict get $counts port] [dict get $counts register] [dict get $counts cell]]
  puts [format "power: %s pins from the simulation %d of %d (%.1f%%)" \
    $run $annotated_pins $pins [expr {100.0 * $annotated_pins / $pins}]]
  dict set results $run share [expr {100.0 * $annotated / $nets}]
  dict set results $run nets "$annotated of $nets"
  dict set results $run pins [format "%d of %d (%.1f%%)" $annotated_pins $pins [expr {100.0 * $annotated_pins / $pins}]]

  report_power
  set json_file $activity_dir/$run.power.json
  report_power -format json -digits 6 > $json_file
  set json_input [open $json_file]
  set json [read $json_input]
  close $json_input
  set power [dict create]
  set number {([-+0-9.eE]+)}
  foreach group {Sequential Combinational Clock Macro} {
    if {![regexp "\"$group\": .\\s*\"internal\": $number,\\s*\"switching\": $number,\\s*\"leakage\": $number,\\s*\"total\": $number" \
        $json -> internal switching leakage total]} {
      error "power: no $group group in $json_file"
    }
    dict set power $group [dict create internal $internal switching $switching leakage $leakage total $total]
  }
  foreach kind {internal switching leakage total} {
    set cells 0.0
    foreach group {Sequential Combinational Clock} {
      set cells [expr {$cells + [dict get $power $group $kind]}]
    }
    dict set results $run $kind [expr {1000.0 * $cells}]
  }

  set clock_power 0.0
  dict for {driver capacitance} $clock_loads {
    if {![dict exists $activity toggle_counts $driver]} { error "power: no activity for the clock net of $driver" }
    set rate [expr {[dict get $activity toggle_counts $driver] / 2.0 / ([dict get $activity duration] * 1e-12)}]
    set clock_power [expr {$clock_power + $capacitance * $supply * $supply * $rate}]
  }
  dict set results $run clock [expr {1000.0 * $clock_power}]
  dict set results $run total [expr {[dict get $results $run total] + 1000.0 * $clock_power}]
  dict set results $run macro [expr {1000.0 * [dict get $power Macro total]}]
}

# table
set full [dict get $results workload total]
set lines {}
lappend lines [format "%-9s %9s %9s %9s %9s %9s %7s %6s %7s %9s %9s" run total internal switching leakage \
  clock ratio limit result annotated SRAM]
set failed 0
foreach run $runs {
  set ratio [expr {[dict get $results $run total] / $full}]
  set limit -
  set result -
  if {[dict exists $limits $run]} {
    set limit [dict get $limits $run]
    set result [expr {$ratio <= $limit ? "meets" : "misses"}]
    if {$result eq "misses"} { set failed 1 }
  }
  lappend lines [format "%-9s %9.3f %9.3f %9.3f %9.3f %9.3f %7.3f %6s %7s %8.1f%% %9.3f" $run \
    [dict get $results $run total] [dict get $results $run internal] [dict get $results $run switching] \
    [dict get $results $run leakage] [dict get $results $run clock] $ratio $limit $result \
    [dict get $results $run share] [dict get $results $run macro]]
}
lappend lines ""
lappend lines [format "Standard-cell power in mW at SS (%.2f V) on the placed database with placement parasitics." $supply]
lappend lines "The clock tree is not built at placement, so the clocks are ideal and clock power is an estimate."
lappend lines "The clock column adds the clock nets' wires, estimated as unbuffered trees, and the pins on the"
lappend lines "nets from the clock ports, at the simulated clock rates. Tree buffers are missing."
lappend lines "The ratio is that of the total, clock column included, to the workload's total."
lappend lines "The annotated nets take their activity from the simulation (input ports, flop outputs, clock gate"
lappend lines "and SRAM outputs); every other net takes the activity that the router propagates through the logic."
foreach run $runs {
  lappend lines "  $run: nets [dict get $results $run nets], pins [dict get $results $run pins]"
}
lappend lines "The SRAM column is the macro model's power, an estimate, and is not in the total."
set table [open $activity_dir/power.rpt w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]

if {$failed} {
  puts "FAIL a power ratio is above its limit"
  exit 1
}
