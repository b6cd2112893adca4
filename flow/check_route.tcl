set flow [file dirname [info script]]
source $flow/settings.tcl
source [file join $flow .. tools layout.tcl]
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

# the structure is checked with both corners loaded, and slack in a session of one corner each
# with both loaded, the port budgets' reference latency and the clock-to-output times mix the corners
set slack_corner ""
if {[info exists ::env(ROUTE_CORNER)]} { set slack_corner $::env(ROUTE_CORNER) }
if {$slack_corner ni {"" SS FF}} { error "check_route: corner $slack_corner is neither SS nor FF" }
if {$slack_corner eq ""} {
  source $flow/corners.tcl
} else {
  set liberty $platform/lib/NLDM
  foreach vt {L R SL} {
    foreach group {AO OA SIMPLE} {
      read_liberty $liberty/asap7sc7p5t_${group}_${vt}VT_${slack_corner}_nldm_211120.lib.gz
    }
    read_liberty $liberty/asap7sc7p5t_INVBUF_${vt}VT_${slack_corner}_nldm_220122.lib.gz
    read_liberty $liberty/asap7sc7p5t_SEQ_${vt}VT_${slack_corner}_nldm_220123.lib
  }
  read_liberty $liberty/fakeram_256x64.lib
}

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
if {$slack_corner eq ""} {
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
}

# slack on the parasitics of the routed database, in a corner's own session
# the layout's sign-off estimate stays off here, so the figures are the timer's own, as sign-off reads them
if {$slack_corner ne ""} {
  signoff_estimate 0
  read_spef $parasitics
  with_output_to_variable setup_text { report_worst_slack -max -digits 3 }
  with_output_to_variable hold_text { report_worst_slack -min -digits 3 }
  if {![regexp {worst slack max (-?[0-9.]+)} $setup_text -> setup] || ![regexp {worst slack min (-?[0-9.]+)} $hold_text -> hold]} {
    error "check_route: no worst slack read at $slack_corner"
  }
  result route_setup_slack [expr {$setup >= 0}] "worst setup slack $setup ps at $slack_corner"
  result route_hold_slack [expr {$hold >= 0}] "worst hold slack $hold ps at $slack_corner"
  if {$failures} {
    puts "route check at $slack_corner: $failures failed"
    exit 1
  }
  puts "route check at $slack_corner: passed"
  exit 0
}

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

if {$failures} {
  puts "route check: $failures failed"
  exit 1
}
puts "route check: passed"
