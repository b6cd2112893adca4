set flow [file dirname [info script]]
source $flow/settings.tcl
source [file join $flow .. tools layout.tcl]
source $flow/corners.tcl
set_thread_count $threads

set database $build/final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set parasitics $build/final.spef
if {[info exists ::env(CHECK_SPEF)]} { set parasitics $::env(CHECK_SPEF) }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# open items that the project lists, a key per line
set pending {}
set listed [open [file join $flow .. signoff pending]]
foreach line [split [read $listed] \n] {
  if {[regexp {^(\S+)\s} $line -> key]} { lappend pending $key }
}
close $listed

set failures 0
proc result {key ok message} {
  global failures pending
  if {$ok} {
    puts "PASS $key: $message"
  } elseif {$key in $pending} {
    puts "OPEN $key: $message (listed in signoff/pending)"
  } else {
    puts "FAIL $key: $message"
    incr failures
  }
}

# constraints
# read_sdc warns on a name that matches nothing; the make target fails on those warnings in this log
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# an input port that drives nothing (the spare detection bits, htrans[0]) is no endpoint to constrain
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
set gaps {}
foreach line [split $setup_report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} { continue }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} { continue }
  lappend gaps $name
}
result route_constraints [expr {![llength $gaps]}] [expr {[llength $gaps] ? "unconstrained or unclocked: [join $gaps {, }]" : "no unconstrained endpoint, unclocked register or loop but unread inputs"}]

# macros
set die [$block getDieArea]
set macros 0
set misplaced {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  incr macros
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend misplaced "[$inst getName] outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend misplaced "[$inst getName] is [$inst getPlacementStatus]" }
  if {[$inst getOrient] ni {R0 MY}} { lappend misplaced "[$inst getName] turned [$inst getOrient]" }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} { continue }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend misplaced "[$inst getName] overlaps [$other getName]"
    }
  }
}
result route_macros [expr {$macros == 16 && ![llength $misplaced]}] "$macros macros [join $misplaced {; }]"

# supplies
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr unsupplied }
  }
}
result route_supply_pins [expr {$unsupplied == 0}] "$unsupplied supply pins off their supply net"
foreach supply {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $supply} message]}]
  result route_grid_$supply $ok [expr {$ok ? "$supply in one piece" : $message}]
}

# routing
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
result route_unrouted [expr {$unrouted == 0}] "$unrouted signal nets without wire"
set wiring [wiring_faults]
result route_wiring [expr {$wiring == 0}] "$wiring opens, dead ends or rings in the wires"
set drc_report $build/check_route_drc.rpt
drt::check_drc -output_file $drc_report
set markers 0
if {[file exists $drc_report]} {
  set report_file [open $drc_report]
  foreach line [split [read $report_file] \n] {
    if {[string match -nocase "*violation type*" $line]} { incr markers }
  }
  close $report_file
}
result route_drc [expr {$markers == 0}] "$markers router DRC markers"

# slack at both corners on the parasitics of the routed database
# the layout's sign-off estimate stays off here, so the figures are the timer's own, as sign-off reads them
signoff_estimate 0
read_spef $parasitics
with_output_to_variable setup_text { report_worst_slack -max -digits 3 }
with_output_to_variable hold_text { report_worst_slack -min -digits 3 }
if {![regexp {worst slack max (-?[0-9.]+)} $setup_text -> setup] || ![regexp {worst slack min (-?[0-9.]+)} $hold_text -> hold]} {
  error "check_route: no worst slack read"
}
result route_setup_slack [expr {$setup >= 0}] "worst setup slack $setup ps"
result route_hold_slack [expr {$hold >= 0}] "worst hold slack $hold ps"

if {$failures} {
  puts "route check: $failures failed"
  exit 1
}
puts "route check: passed"
