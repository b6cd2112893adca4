read_db $::env(LAYOUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# standard cells by threshold voltage, as the check counts them
set total 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} { continue }
  incr total
  if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base vt]} { continue }
  if {$vt eq "SL"} {
    incr slvt
  } else {
    lappend candidates [list $inst $base]
  }
}

# swap LVT and RVT cells to their SLVT twins until 300 cells stand past the 35% limit
set wanted [expr {int(ceil(0.35 * $total)) + 300 - $slvt}]
set swapped 0
foreach entry $candidates {
  if {$swapped >= $wanted} { break }
  lassign $entry inst base
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} { continue }
  $inst swapMaster $twin
  incr swapped
}
if {$swapped < $wanted} { error "slvt_swap: only $swapped of $wanted cells have an SLVT twin" }
puts "slvt_swap: $swapped cells swapped to SLVT, [expr {$slvt + $swapped}] of $total now SLVT"
write_db $::env(FAULT_DB)
