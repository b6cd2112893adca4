read_db $::env(LAYOUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# used area, as the check counts it
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} { continue }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}

# unconnected buffers, as a runaway repair would leave them, until the core is 71% used
set master [$db findMaster BUFx12f_ASAP7_75t_R]
set size [expr {double([$master getWidth]) * [$master getHeight]}]
set added 0
while {$used <= 0.71 * $core_area} {
  set inst [odb::dbInst_create $block $master "utilization_fault_$added"]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  set used [expr {$used + $size}]
  incr added
}
puts [format "utilization_buffers: %d buffers added, %.1f um2" $added [expr {$added * $size / $dbu / $dbu}]]
write_db $::env(FAULT_DB)
