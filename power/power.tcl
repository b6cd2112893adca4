set flow [file join [file dirname [info script]] .. flow]
source $flow/settings.tcl
source $flow/libraries.tcl
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

set database $build/final.odb
if {[info exists ::env(LAYOUT_DB)]} { set database $::env(LAYOUT_DB) }
set parasitics $build/final.spef
if {[info exists ::env(LAYOUT_SPEF)]} { set parasitics $::env(LAYOUT_SPEF) }
if {$parasitics ne "estimate" && ![file exists $parasitics]} {
  puts "FAIL power: no parasitics file $parasitics"
  exit 1
}
read_db $database
read_sdc $::env(SDC)
source $platform/setRC.tcl

set activity_dir $::env(POWER_DIR)
set runs {workload partial idle}
set limits {partial 0.25 idle 0.15}
set spef_missing_limit 0.005
set block [ord::get_db_block]

# activity from the simulation of the routed netlist, or from that of the RTL carried through the netlist
# as an early estimate
set activity_source netlist
if {[info exists ::env(ACTIVITY_SOURCE)]} { set activity_source $::env(ACTIVITY_SOURCE) }
if {$activity_source ni {netlist rtl}} {
  puts "FAIL power: unknown activity source $activity_source"
  exit 1
}
set annotation_limit 0.95

# SRAM access power from the limits file
# the grade's own limits file, though both grades give the SRAM the same figure
set grade_suffix [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? "_$::env(GRADE)" : ""}]
set limits_file [file join [file dirname [info script]] .. signoff monoceros${grade_suffix}.limits.toml]
set input [open $limits_file]
set limits_text [read $input]
close $input
if {![regexp {macro_mw\.fakeram_256x64\s*=\s*([0-9.]+)} $limits_text -> macro_mw]} {
  puts "FAIL power: no macro_mw.fakeram_256x64 in $limits_file"
  exit 1
}

# netlist pins by simulated name
# synthesis keeps each register bit as one flop named after it, with a suffix, and most flops drive QN
set registers [dict create]
set register_tops [dict create]
set instances [dict create]
set gates {}
set macros {}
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
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      dict set kinds $master buffer
    } else {
      dict set kinds $master other
    }
  }
  if {[dict get $kinds $master] eq "gate"} { lappend gates $inst }
  if {[[$inst getMaster] isBlock]} { lappend macros $name }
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
    # a signal high when the window opens counts one toggle, which one high throughout never made
    if {$high == $duration && $toggles == 1} { set toggles 0 }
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
  dict create file $target driven $driven toggle_counts $toggle_counts duration $duration \
    flops $flops flops_total [dict size $registers]
}

# clock tree
# a clock port that drives only buffers and inverters has its tree built. Before the tree the clocks
# stay ideal, as in the flow.
proc port_loads_buffered {port} {
  global block kinds
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return 0 }
  set loads 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} { continue }
    incr loads
    set master [[[$iterm getInst] getMaster] getName]
    if {![dict exists $kinds $master] || [dict get $kinds $master] ne "buffer"} { return 0 }
  }
  expr {$loads > 0}
}
set tree_built 1
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![port_loads_buffered [get_full_name $source]]} { set tree_built 0 }
  }
}

# drivers that the parasitics file leaves out, whole or in part
proc unannotated_drivers {} {
  global block
  with_output_to_variable text { report_parasitic_annotation }
  set missing 0
  set found 0
  foreach {line count} [regexp -all -inline {Found (\d+) [a-z ]*drivers} $text] {
    incr missing $count
    incr found
  }
  if {!$found} { error "power: no count in the parasitic annotation report" }
  set drivers 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    incr drivers
  }
  list $missing $drivers
}

# parasitics
# with ideal clocks the router gives a clock net no wire, so before the tree the wires are estimated
# once with propagated clocks. A net from a clock port has no driving cell either, so its pins count too.
set clock_loads [dict create]
if {$tree_built} {
  set_propagated_clock [all_clocks]
  if {$parasitics eq "estimate"} {
    estimate_parasitics -placement
  } else {
    read_spef $parasitics
    lassign [unannotated_drivers] missing drivers
    puts [format "power: %d drivers without parasitics, of %d signal nets" $missing $drivers]
    if {$missing > $spef_missing_limit * $drivers} {
      puts [format "FAIL power: %d drivers have no parasitics in %s, of %d signal nets, limit %.1f%%" $missing $parasitics $drivers [expr {100.0 * $spef_missing_limit}]]
      exit 1
    }
  }
  puts "power: clock tree built, clocks propagated"
} elseif {$parasitics ne "estimate"} {
  puts "FAIL power: $database has no clock tree, so its parasitics are estimated, not read from $parasitics"
  exit 1
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set scene [sta::cmd_scene]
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
  puts [format "power: no clock tree, ideal clocks; %d clock nets, %.3f pF of wire and root pins" \
    [dict size $clock_loads] [expr {$clock_capacitance * 1e12}]]
}
puts "power: $database, parasitics [expr {$parasitics eq "estimate" ? "estimated from the placement" : "from $parasitics"}]"
if {$activity_source eq "netlist" && (!$tree_built || $parasitics eq "estimate")} {
  puts "FAIL power: the routed netlist's activity needs the routed database, with its clock tree and extracted parasitics"
  exit 1
}

# activity origins
# a pin's activity is read from the simulation, derived from it through the logic or the clocks, or
# falls back to the default input activity where nothing reaches it
proc activity_origins {} {
  set counts [dict create simulated 0 derived 0 constant 0 default 0]
  set defaulted {}
  foreach pin [get_pins *] {
    set origin [lindex [get_property $pin activity] 2]
    switch $origin {
      saif { dict incr counts simulated }
      propagated - clock { dict incr counts derived }
      constant { dict incr counts constant }
      default {
        dict incr counts default
        if {[llength $defaulted] < 10} { lappend defaulted "[get_full_name $pin] ($origin)" }
      }
    }
  }
  list $counts $defaulted
}

# clock network: every pin on the nets that the clock ports reach through tree buffers, inverters and
# clock gates, down to the clock pins of flops, latches and SRAMs
proc clock_network_pins {} {
  global block kinds
  set pins [dict create]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
    }
  }
  set visited [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getName]]} { continue }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] 1
      if {![$iterm isInputSignal] || [dict get $kinds [[$inst getMaster] getName]] ni {buffer gate}} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict set pins [string map {\\ {}} [$inst getName]]/[[$output getMTerm] getName] 1
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $pins
}

# pins that the simulation gives an activity, of all pins and of the clock network's
# the timer slows down by orders of magnitude on per-pin activity queries once a second file has been
# read, so the pins left out are taken from its annotation report instead
proc simulated_share {clock_pins} {
  with_output_to_variable text { report_activity_annotation -report_unannotated }
  if {![regexp {Unannotated pins:\n(.*)$} $text -> listing]} { error "power: no list of unannotated pins" }
  set counts [dict create pins [llength [get_pins *]] simulated 0 clock_pins [dict size $clock_pins] clock_simulated 0]
  set missing {}
  foreach name [split $listing \n] {
    set name [string map {\\ {}} [string trim $name]]
    if {[string first / $name] >= 0} { lappend missing $name }
  }
  set missing_clock 0
  foreach name $missing {
    if {[dict exists $clock_pins $name]} { incr missing_clock }
  }
  dict set counts simulated [expr {[dict get $counts pins] - [llength $missing]}]
  dict set counts clock_simulated [expr {[dict get $counts clock_pins] - $missing_clock}]
  list $counts [lrange $missing 0 9]
}

# the simulation must drive every flop, data port, clock gate and SRAM enable, and the default may
# stand for at most this share of the pins
set default_share_limit 0.005
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set data_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} { lappend data_ports $name }
}

# logic cells by threshold voltage, without fill, decap and taps
set logic_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} { dict set logic_masters [$master getName] 1 }
}
set vt_cells [dict create L {} R {} SL {}]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[dict exists $logic_masters $master] && [regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { dict lappend vt_cells $vt $cell }
}

set conditions [[lindex [get_libs] 0] default_operating_conditions]
set supply [$conditions voltage]
set temperature [$conditions temperature]
set core_period [get_property [get_clocks clk] period]
set access_energy [expr {$macro_mw * 1e-3 * $core_period * 1e-12}]
set clock_pins [clock_network_pins]
puts "power: [dict size $clock_pins] pins on the clock network"
if {$tree_built} { source [file join [file dirname [info script]] breakdown.tcl] }
set results [dict create]
set problems {}
foreach run $runs {
  if {$activity_source eq "rtl"} {
    set activity [translate $run]
    if {[dict get $activity flops] < 0.99 * [dict get $activity flops_total]} {
      lappend problems "$run gives activity to [dict get $activity flops] of [dict get $activity flops_total] flops, fewer than 99%"
    }
  } else {
    set activity [dict create file $activity_dir/$run.netlist.saif]
  }

  # a pin that one run leaves out must not keep the activity of the run before
  unset_power_activity -pins [get_pins *] -input_ports [all_inputs]
  read_saif -scope monoceros [dict get $activity file]
  report_activity_annotation

  if {$activity_source eq "netlist"} {
    lassign [simulated_share $clock_pins] share missing
    set all_share [expr {double([dict get $share simulated]) / [dict get $share pins]}]
    set clock_share [expr {double([dict get $share clock_simulated]) / [dict get $share clock_pins]}]
    set coverage [format "%d of %d pins from the simulation (%.2f%%), %d of %d clock pins (%.2f%%)" \
      [dict get $share simulated] [dict get $share pins] [expr {100.0 * $all_share}] \
      [dict get $share clock_simulated] [dict get $share clock_pins] [expr {100.0 * $clock_share}]]
    puts "power: $run $coverage"
    foreach pin $missing { puts "power: $run pin not from the simulation: $pin" }
    dict set results $run coverage $coverage
    foreach {kind share_value simulated pins} [list pins $all_share [dict get $share simulated] [dict get $share pins] \
        "clock pins" $clock_share [dict get $share clock_simulated] [dict get $share clock_pins]] {
      if {$share_value < $annotation_limit} {
        lappend problems [format "%s: %d of %d %s (%.2f%%) from the simulation, limit %.0f%%" \
          $run $simulated $pins $kind [expr {100.0 * $share_value}] [expr {100.0 * $annotation_limit}]]
      }
    }
  } else {
    lassign [activity_origins] origins defaulted
    set pins [expr {[dict get $origins simulated] + [dict get $origins derived] + [dict get $origins constant] + [dict get $origins default]}]
    puts [format "power: %s pins %d: %d from the simulation (%.1f%%), %d derived from it (%.1f%%), %d constant, %d on the default activity (%.2f%%)" \
      $run $pins [dict get $origins simulated] [expr {100.0 * [dict get $origins simulated] / $pins}] \
      [dict get $origins derived] [expr {100.0 * [dict get $origins derived] / $pins}] \
      [dict get $origins constant] [dict get $origins default] [expr {100.0 * [dict get $origins default] / $pins}]]
    foreach pin $defaulted { puts "power: $run default activity on $pin" }
    dict set results $run coverage [format "%d of %d pins from the simulation (%.1f%%), %d derived (%.1f%%), %d on the default (%.2f%%)" \
      [dict get $origins simulated] $pins [expr {100.0 * [dict get $origins simulated] / $pins}] \
      [dict get $origins derived] [expr {100.0 * [dict get $origins derived] / $pins}] \
      [dict get $origins default] [expr {100.0 * [dict get $origins default] / $pins}]]
    if {[dict get $origins default] > $default_share_limit * $pins} {
      lappend problems [format "%s leaves %d pins (%.2f%%) on the default activity, limit %.1f%%" \
        $run [dict get $origins default] [expr {100.0 * [dict get $origins default] / $pins}] [expr {100.0 * $default_share_limit}]]
    }
    set unread {}
    foreach name $data_ports {
      if {![dict exists $activity driven $name]} { lappend unread $name }
    }
    foreach inst $gates {
      set name [string map {\\ {}} [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $activity driven $name/[[$iterm getMTerm] getName]]} {
          lappend unread $name/[[$iterm getMTerm] getName]
        }
      }
    }
    if {[llength $unread]} {
      lappend problems "$run has no simulated activity for [llength $unread] input ports and clock gate outputs, first [lrange $unread 0 4]"
    }
  }

  # SRAM estimate
  # each cycle with the chip enable high is one access at the energy that the specification's figure
  # gives at one access per core cycle
  set sram_power 0.0
  foreach macro $macros {
    lassign [get_property [get_pins [escaped $macro/ce_in]] activity] density duty origin
    if {$origin ne "saif"} {
      lappend problems "$run has no simulated chip enable for $macro"
      continue
    }
    set macro_power [expr {$duty * $access_energy / ($core_period * 1e-12)}]
    dict set results $run sram $macro [list $duty $macro_power]
    set sram_power [expr {$sram_power + $macro_power}]
  }
  dict set results $run sram_total $sram_power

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

  # leakage by threshold voltage
  foreach vt {L R SL} {
    set vt_file $activity_dir/$run.leakage_$vt.json
    report_power -instances [dict get $vt_cells $vt] -format json -digits 9 > $vt_file
    set vt_input [open $vt_file]
    set vt_text [read $vt_input]
    close $vt_input
    set leakage 0.0
    foreach {match value} [regexp -all -inline {"leakage": ([-+0-9.eE]+)} $vt_text] {
      set leakage [expr {$leakage + $value}]
    }
    dict set results $run leakage_$vt [expr {1000.0 * $leakage}]
  }

  if {$tree_built} {
    dict set results $run clock [expr {1000.0 * [dict get $power Clock total]}]
  } else {
    set clock_power 0.0
    dict for {driver capacitance} $clock_loads {
      if {![dict exists $activity toggle_counts $driver]} { error "power: no activity for the clock net of $driver" }
      set rate [expr {[dict get $activity toggle_counts $driver] / 2.0 / ([dict get $activity duration] * 1e-12)}]
      set clock_power [expr {$clock_power + $capacitance * $supply * $supply * $rate}]
    }
    dict set results $run clock [expr {1000.0 * $clock_power}]
    dict set results $run total [expr {[dict get $results $run total] + 1000.0 * $clock_power}]
  }
  dict set results $run macro [expr {1000.0 * [dict get $power Macro total]}]

  if {$tree_built} {
    lassign [power_breakdown $run [dict get $activity file] [dict get $results $run total]] breakdown problem
    puts [join $breakdown \n]
    dict set results $run breakdown $breakdown
    if {$problem ne ""} { lappend problems $problem }
  }
}

# table
set full [dict get $results workload total]
if {$full <= 0.0} {
  puts "FAIL power: the workload's standard-cell power is $full mW"
  exit 1
}
set lines {}
lappend lines [format "%-9s %9s %9s %9s %9s %9s %7s %6s %7s %9s" run total internal switching leakage \
  clock ratio limit result SRAM]
set failed {}
foreach run $runs {
  set ratio [expr {[dict get $results $run total] / $full}]
  set limit -
  set result -
  if {[dict exists $limits $run]} {
    set limit [dict get $limits $run]
    set result [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} { lappend failed [format "%s/workload %.2f%% above %.0f%%" $run [expr {100.0 * $ratio}] [expr {100.0 * $limit}]] }
  }
  lappend lines [format "%-9s %9.3f %9.3f %9.3f %9.3f %9.3f %7.3f %6s %7s %9.3f" $run \
    [dict get $results $run total] [dict get $results $run internal] [dict get $results $run switching] \
    [dict get $results $run leakage] [dict get $results $run clock] $ratio $limit $result \
    [expr {1000.0 * [dict get $results $run sram_total]}]]
}
lappend lines ""
set source [expr {$parasitics eq "estimate" ? "parasitics estimated from the placement" : "parasitics from [file tail $parasitics]"}]
lappend lines [format "Standard-cell power in mW at SS (%.2f V, %.0f C) on %s with %s." $supply $temperature [file tail $database] $source]
if {$activity_source eq "netlist"} {
  lappend lines "Activity comes from the simulation of the routed netlist with the kit's cell models, over each window."
} else {
  lappend lines "Early estimate: activity comes from the RTL simulation and is carried through the netlist by the timer."
}
if {$tree_built} {
  lappend lines "Clocks are propagated through the built tree. The clock column is the clock network's cells"
  lappend lines "(tree buffers and clock gates) and is part of the total."
} else {
  lappend lines "The clock tree is not built, so the clocks are ideal and clock power is an estimate."
  lappend lines "The clock column adds the clock nets' wires, estimated as unbuffered trees, and the pins on the"
  lappend lines "nets from the clock ports, at the simulated clock rates. Tree buffers are missing."
}
lappend lines "The ratio is that of the total to the workload's total."
lappend lines [format "Leakage in mW of LVT, RVT and SLVT cells (%d, %d, %d cells):" \
  [llength [dict get $vt_cells L]] [llength [dict get $vt_cells R]] [llength [dict get $vt_cells SL]]]
foreach run $runs {
  lappend lines [format "  %-9s %7.3f %7.3f %7.3f" $run [dict get $results $run leakage_L] [dict get $results $run leakage_R] [dict get $results $run leakage_SL]]
}
if {$activity_source eq "netlist"} {
  lappend lines [format "At least %.0f%% of all pins, and of the clock network's pins, must take their activity from the" [expr {100.0 * $annotation_limit}]]
  lappend lines "simulation. The rest are derived through the logic or, on the clock tree's root, from the clock itself."
} else {
  lappend lines "Pins take their activity from the simulation (ports, flop outputs, clock gate and SRAM pins) or"
  lappend lines "derive it through the logic and the clocks; the rest fall back on the default input activity."
}
foreach run $runs {
  lappend lines "  $run: [dict get $results $run coverage]"
}
lappend lines ""
lappend lines [format "SRAM power in mW, an estimate outside the totals: each cycle with ce_in high is one access of %.3f pJ," \
  [expr {$access_energy * 1e12}]]
lappend lines [format "%.1f mW at one access per %.0f ps core cycle. No standby power is added, because the SRAM's Liberty" $macro_mw $core_period]
lappend lines "gives its leakage at TT, 25 C and 0.7 V only. The Liberty's own figure, not used, is in the last line."
lappend lines [format "%-44s %13s %13s %13s" macro "workload" "partial" "idle"]
foreach macro $macros {
  set cells {}
  foreach run $runs {
    if {[dict exists $results $run sram $macro]} {
      lassign [dict get $results $run sram $macro] duty macro_power
      lappend cells [format "%4.1f%% %5.3f" [expr {100.0 * $duty}] [expr {1000.0 * $macro_power}]]
    } else {
      lappend cells "-"
    }
  }
  lappend lines [format "%-44s %13s %13s %13s" $macro {*}$cells]
}
lappend lines [format "%-44s %13.3f %13.3f %13.3f" "total" {*}[lmap run $runs { expr {1000.0 * [dict get $results $run sram_total]} }]]
lappend lines [format "%-44s %13.3f %13.3f %13.3f" "SRAM Liberty (placeholder)" {*}[lmap run $runs { dict get $results $run macro }]]
lappend lines ""
if {$tree_built} {
  lappend lines "In each window's breakdown, the clock pins of flops and clock gates take the internal power left once"
  lappend lines "every other pin of the cell is held at its duty. A clock gate's output, enable and gated net count in"
  lappend lines "its gated branch, and a repeater in the branch that it drives."
  foreach run $runs {
    lappend lines ""
    lappend lines {*}[dict get $results $run breakdown]
  }
} else {
  lappend lines "No breakdown: without a clock tree the clock power is an estimate outside the cells."
}
lappend lines ""
foreach run {partial idle} {
  set ratio [expr {[dict get $results $run total] / $full}]
  set limit [dict get $limits $run]
  lappend lines [format "%s %s/workload standard-cell power %.2f%% (%.3f of %.3f mW), limit %.0f%%" \
    [expr {$ratio <= $limit ? "PASS" : "FAIL"}] $run [expr {100.0 * $ratio}] [dict get $results $run total] $full [expr {100.0 * $limit}]]
}
foreach problem $problems { lappend lines "FAIL $problem" }
if {[llength $failed] || [llength $problems]} {
  lappend lines "FAIL power"
} else {
  lappend lines "PASS power"
}
set table [open $activity_dir/power.rpt w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]

if {[llength $failed] || [llength $problems]} { exit 1 }
