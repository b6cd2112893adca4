set flow [file join [file dirname [info script]] .. flow]
source $flow/settings.tcl
source $flow/libraries.tcl

set database $build/final.odb
if {[info exists ::env(LAYOUT_DB)]} { set database $::env(LAYOUT_DB) }
set minimum 0.85
if {[info exists ::env(GATED_FLOPS_MIN)]} { set minimum $::env(GATED_FLOPS_MIN) }
read_db $database
read_sdc $::env(SDC)

set block [ord::get_db_block]
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend roots [get_full_name $source] }
}

# cell kinds by master
set kinds [dict create]
proc kind {master} {
  global kinds
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set cell [get_lib_cells -quiet */$name]
    if {![llength $cell]} {
      dict set kinds $name other
    } elseif {[get_property $cell is_clock_gate]} {
      dict set kinds $name gate
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict set kinds $name buffer
    } else {
      dict set kinds $name other
    }
  }
  dict get $kinds $name
}

# walks up from a clock pin through buffers and inverters to a clock gate or a root port
proc clock_driver {net} {
  global roots
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return {open -} }
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      if {$port in $roots} { return [list direct $port] }
      return [list other $port]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {open -} }
    set inst [$driver getInst]
    switch [kind [$inst getMaster]] {
      gate { return [list gated [$inst getName]] }
      buffer {
        set input ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { set input $iterm }
        }
        set net [$input getNet]
      }
      default { return [list other [$inst getName]] }
    }
  }
  return {other loop}
}

# the SRAM macros have edge-triggered clock pins too, but are no flip-flops
set counts [dict create gated 0 direct 0 other 0 open 0]
set ungated [dict create]
set problems {}
foreach cell [all_registers -edge_triggered -cells] {
  set lib_cell [get_lib_cells -of_objects $cell]
  if {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]} { continue }
  set inst [$block findInst [get_full_name $cell]]
  set clock_pins [get_pins -of_objects $cell -filter "is_clock==1"]
  if {[llength $clock_pins] != 1} {
    lappend problems "[get_full_name $cell]: [llength $clock_pins] clock pins"
    dict incr counts other
    continue
  }
  set iterm [$inst findITerm [get_property $clock_pins lib_pin_name]]
  lassign [clock_driver [$iterm getNet]] result driver
  dict incr counts $result
  if {$result eq "direct"} {
    set register [string map {\\ {}} [$inst getName]]
    regsub {\$_.*$} $register {} register
    regsub {\[[0-9]+\]$} $register {} register
    dict incr ungated $register
  } elseif {$result ne "gated"} {
    lappend problems "[$inst getName]: clock from $result $driver"
  }
}

set total [expr {[dict get $counts gated] + [dict get $counts direct] + [dict get $counts other] + [dict get $counts open]}]
if {$total == 0} {
  puts "gated flops: no flip-flops found in $database"
  exit 1
}
set share [expr {double([dict get $counts gated]) / $total}]

puts "gated flops: $database"
puts [format "%-28s %8s" "clock" "flops"]
puts [format "%-28s %8d" "behind a clock gate" [dict get $counts gated]]
puts [format "%-28s %8d" "from the clock port" [dict get $counts direct]]
puts [format "%-28s %8d" "from other logic" [dict get $counts other]]
puts [format "%-28s %8d" "unconnected" [dict get $counts open]]
puts [format "%-28s %8d" "total" $total]

puts "\nlargest registers clocked from the port"
set listed 0
foreach {register count} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
  puts [format "  %-60s %6d" $register $count]
  if {[incr listed] == 12} { break }
}

foreach problem [lrange $problems 0 19] { puts "  $problem" }

puts [format "\ngated flop share %.2f%%, limit %.2f%%" [expr {100.0 * $share}] [expr {100.0 * $minimum}]]
if {[llength $problems]} {
  puts "FAIL [llength $problems] flip-flops with a clock from neither a gate nor a clock port"
  exit 1
}
if {$share < $minimum} {
  puts "FAIL gated flop share below the limit"
  exit 1
}
puts "PASS gated flop share"
