set flow [file dirname [info script]]
source $flow/settings.tcl
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

set corner SS
if {[info exists ::env(CLOCK_CORNER)]} { set corner $::env(CLOCK_CORNER) }
if {$corner ni {SS FF}} {
  puts "FAIL clock report: corner $corner is neither SS nor FF"
  exit 1
}
set database $build/final.odb
if {[info exists ::env(LAYOUT_DB)]} { set database $::env(LAYOUT_DB) }
set parasitics $build/final.spef
if {[info exists ::env(LAYOUT_SPEF)]} { set parasitics $::env(LAYOUT_SPEF) }
if {$parasitics ne "estimate" && ![file exists $parasitics]} {
  puts "FAIL clock report: no parasitics file $parasitics"
  exit 1
}
set port_spread_limit 30.0
set port_spread_specified 47.6
set spread_pending 0
set listed [open [file join $flow .. signoff pending]]
foreach line [split [read $listed] \n] {
  if {[regexp {^port_register_spread\s} $line]} { set spread_pending 1 }
}
close $listed
set spef_missing_limit 0.005

# libraries of one corner
# a session holds one corner only, because timing views mixed across corners are wrong
set liberty $platform/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty $liberty/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  read_liberty $liberty/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $liberty/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $liberty/fakeram_256x64.lib
read_db $database
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# clock tree
# a clock port that drives only buffers and inverters has its tree built
set tree_built 1
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      incr loads
      set lib_cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
      if {![llength $lib_cell] || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        set tree_built 0
      }
    }
    if {!$loads} { set tree_built 0 }
  }
}
if {$tree_built} { set_propagated_clock [all_clocks] }
if {$parasitics eq "estimate"} {
  estimate_parasitics -placement
} else {
  read_spef $parasitics
  with_output_to_variable text { report_parasitic_annotation }
  set missing 0
  set found 0
  foreach {line count} [regexp -all -inline {Found (\d+) [a-z ]*drivers} $text] {
    incr missing $count
    incr found
  }
  set drivers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { incr drivers }
  }
  puts "clock report: $missing drivers without parasitics, of $drivers signal nets"
  if {!$found || $missing > $spef_missing_limit * $drivers} {
    puts "FAIL clock report: too many drivers without parasitics in $parasitics"
    exit 1
  }
}
set voltage [[[lindex [get_libs] 0] default_operating_conditions] voltage]
puts "clock report: $database at $corner ([format %.2f $voltage] V), parasitics [expr {$parasitics eq "estimate" ? "estimated from the placement" : "from $parasitics"}]"
puts "clock report: [expr {$tree_built ? "clock tree built, clocks propagated" : "no clock tree, ideal clocks"}]"

# register clock pins
# each arrival is midway between the early and the late one, as the port budgets count it
proc arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# port registers
# the registers whose data pin an input port reaches through logic, and those that reach an output.
# A reset port reaches registers only through the reset synchronizers' clear arcs, which the SDC
# bounds apart from the clock, so ports that reach a set or clear pin are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set data_pins [dict create]
foreach pin [all_registers -edge_triggered -data_pins] { dict set data_pins [get_full_name $pin] 1 }
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
  dict unset data_pins [get_full_name $pin]
}
set port_registers [dict create]
set reset_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} { continue }
  set ends [get_fanout -from $port -endpoints_only]
  set reset 0
  foreach pin $ends {
    if {[dict exists $async_pins [get_full_name $pin]]} { set reset 1 }
  }
  if {$reset} {
    lappend reset_ports [get_full_name $port]
    continue
  }
  foreach pin $ends {
    if {[dict exists $data_pins [get_full_name $pin]]} { dict set port_registers [get_full_name [get_cells -of_objects $pin]] input }
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_registers $cell]} {
      dict set port_registers $cell both
    } else {
      dict set port_registers $cell output
    }
  }
}
puts "clock report: reset ports left out of the port registers: [join $reset_ports {, }]"

set failures {}
set open {}
set details [dict create]
set lines {}
lappend lines [format "%-6s %-4s %8s %9s %9s %9s %9s %9s %10s %10s" clock edge sinks "min ps" "mean ps" "max ps" "spread" skew "port regs" "port dev"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [dict create]
  set unread {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_macro]} { continue }
    set time [arrival $pin $clock]
    if {$time eq ""} {
      lappend unread [get_full_name $pin]
    } else {
      dict set arrivals [get_full_name $cell] $time
    }
  }
  if {[llength $unread]} {
    lappend failures "$name: no rising arrival read at [llength $unread] register clock pins, first [lrange $unread 0 2]"
  }
  if {![dict size $arrivals]} {
    lappend failures "$name: no register clock pins"
    continue
  }
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]

  set skew ideal
  if {$tree_built} {
    with_output_to_variable skew_text { report_clock_skew -setup -clock $clock -digits 1 }
    if {![regexp {([-0-9.]+) setup skew} $skew_text -> skew]} {
      lappend failures "$name: no skew in report_clock_skew"
    }
  }

  set deviations {}
  foreach {cell kind} $port_registers {
    if {![dict exists $arrivals $cell]} { continue }
    lappend deviations [list [expr {[dict get $arrivals $cell] - $mean}] $cell $kind]
  }
  set worst 0.0
  foreach entry $deviations { set worst [expr {max($worst, abs([lindex $entry 0]))}] }
  lappend lines [format "%-6s %-4s %8d %9.1f %9.1f %9.1f %9.1f %9s %10d %10.1f" $name rise [llength $times] \
    $earliest $mean $latest [expr {$latest - $earliest}] $skew [llength $deviations] $worst]
  dict set details $name [lsort -real -decreasing -index 0 [lmap entry $deviations { linsert $entry 0 [expr {abs([lindex $entry 0])}] }]]
  if {![llength $deviations]} {
    lappend failures "$name: no port registers found"
  } elseif {$worst > $port_spread_limit && $spread_pending && $worst <= $port_spread_specified} {
    # the plan's 30 ps is the project's own budget; the specification's 5% of the period stays a failure
    lappend open [format "%s: a port register is %.1f ps from the mean arrival, plan %.0f ps, within the specified %.1f ps" $name $worst $port_spread_limit $port_spread_specified]
  } elseif {$worst > $port_spread_limit} {
    lappend failures [format "%s: a port register is %.1f ps from the mean arrival, limit %.0f ps" $name $worst $port_spread_limit]
  }
}

puts ""
puts [join $lines \n]
puts "\nArrivals are at register clock pins, midway between early and late, from the clock's rising source edge."
puts "Spread is the latest arrival less the earliest. Skew is the setup skew of report_clock_skew, with"
puts "uncertainty and CRPR."
puts "Port registers take an input port through logic at their data pin or drive an output port."
foreach name [dict keys $details] {
  puts "\nport registers of $name farthest from the mean arrival"
  foreach entry [lrange [dict get $details $name] 0 4] {
    lassign $entry size deviation cell kind
    puts [format "  %+8.1f ps  %-7s %s" $deviation $kind $cell]
  }
}
puts ""
if {!$tree_built} { lappend failures "no clock tree in $database, so every arrival is ideal" }
foreach item $open { puts "OPEN port_register_spread: $item (listed in signoff/pending)" }
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "FAIL clock report at $corner"
  exit 1
}
if {[llength $open]} {
  puts [format "PASS clock report at %s: every port register within %.1f ps of its clock's mean arrival, the plan's %.0f ps open" $corner $port_spread_specified $port_spread_limit]
} else {
  puts [format "PASS clock report at %s: every port register within %.0f ps of its clock's mean arrival" $corner $port_spread_limit]
}
