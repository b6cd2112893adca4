set flow [file join [file dirname [info script]] .. flow]
source $flow/settings.tcl

set database $build/final.odb
if {[info exists ::env(LAYOUT_DB)]} { set database $::env(LAYOUT_DB) }
set minimum [expr {$utilization - 0.02}]
set maximum 0.70
if {[info exists ::env(UTILIZATION_MIN)]} { set minimum $::env(UTILIZATION_MIN) }
if {[info exists ::env(UTILIZATION_MAX)]} { set maximum $::env(UTILIZATION_MAX) }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {box} {
  global dbu
  expr {double([$box dx]) * [$box dy] / $dbu / $dbu}
}

# areas by class
# fill and decap cells only take up the space that is left, so they are not counted
set core_area [area [$block getCoreArea]]
set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set counts [dict create cells 0 taps 0 macros 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch [$master getType] {
    BLOCK { set class macros }
    CORE_WELLTAP { set class taps }
    CORE_SPACER { set class fill }
    default { set class cells }
  }
  dict set areas $class [expr {[dict get $areas $class] + $size}]
  dict incr counts $class
}
if {$core_area <= 0 || [dict get $counts cells] == 0} {
  puts "FAIL no core or no cells in $database"
  exit 1
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set share [expr {$used / $core_area}]
set band [expr {([dict get $areas cells] + [dict get $areas taps]) / ($core_area - [dict get $areas macros])}]

puts "utilization: $database"
puts [format "%-28s %8s %12s" class count "area um2"]
foreach class {cells taps macros fill} {
  puts [format "%-28s %8d %12.1f" $class [dict get $counts $class] [dict get $areas $class]]
}
puts [format "%-28s %8s %12.1f" core "" $core_area]
puts [format "cell density outside the macros %.1f%%" [expr {100.0 * $band}]]
puts [format "\nutilization %.2f%% (cells, taps and macros over the core), plan %.0f%%, allowed %.0f%% to %.0f%%" \
  [expr {100.0 * $share}] [expr {100.0 * $utilization}] [expr {100.0 * $minimum}] [expr {100.0 * $maximum}]]
if {$share < $minimum || $share > $maximum} {
  puts "FAIL utilization outside the allowed range"
  exit 1
}
puts "PASS utilization"
