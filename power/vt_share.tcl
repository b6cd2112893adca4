set flow [file join [file dirname [info script]] .. flow]
source $flow/settings.tcl

set database $build/final.odb
if {[info exists ::env(LAYOUT_DB)]} { set database $::env(LAYOUT_DB) }
set maximum 0.35
if {[info exists ::env(SLVT_MAX)]} { set maximum $::env(SLVT_MAX) }
read_db $database
set block [ord::get_db_block]

# standard cells by threshold voltage
# fill, decap and taps have no logic and are left out, and so are the macros
set counts [dict create L 0 R 0 SL 0]
set excluded [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    dict incr excluded $type
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown [$inst getName]
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [llength $unknown]}]
if {$total == 0} {
  puts "FAIL no standard cells in $database"
  exit 1
}

puts "threshold voltage: $database"
puts [format "%-8s %8s %8s" vt cells share]
foreach {vt label} {L LVT R RVT SL SLVT} {
  puts [format "%-8s %8d %7.2f%%" $label [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts [format "%-8s %8d" total $total]
dict for {type count} $excluded { puts [format "not counted: %d instances of class %s" $count $type] }

set share [expr {double([dict get $counts SL]) / $total}]
puts [format "\nSLVT share %.2f%% (%d of %d standard cells), limit %.0f%%" [expr {100.0 * $share}] [dict get $counts SL] $total [expr {100.0 * $maximum}]]
if {[llength $unknown]} {
  puts "FAIL [llength $unknown] standard cells of no known threshold voltage, first [lrange $unknown 0 4]"
  exit 1
}
if {$share > $maximum} {
  puts "FAIL SLVT share above the limit"
  exit 1
}
puts "PASS SLVT share"
