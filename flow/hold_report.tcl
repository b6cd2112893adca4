set flow [file dirname [info script]]
source $flow/settings.tcl
source [file join $flow .. tools layout.tcl]
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

set corner FF
if {[info exists ::env(HOLD_CORNER)]} { set corner $::env(HOLD_CORNER) }
if {$corner ni {SS FF}} { error "hold report: corner $corner is neither SS nor FF" }
set database $build/final.odb
if {[info exists ::env(LAYOUT_DB)]} { set database $::env(LAYOUT_DB) }
set parasitics $build/final.spef
if {[info exists ::env(LAYOUT_SPEF)]} { set parasitics $::env(LAYOUT_SPEF) }

# libraries of one corner
# one corner a session, as sign-off times it, with the layout's sign-off estimate off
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
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
signoff_estimate 0
if {$parasitics eq "estimate"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
puts "hold report: $database at $corner, $::env(SDC) (clk period [get_property [get_clocks clk] period] ps), parasitics [expr {$parasitics eq "estimate" ? "estimated from the placement" : "from $parasitics"}]"
with_output_to_variable worst_text { report_worst_slack -min -digits 2 }
puts "hold report: [string trim $worst_text]"

# netlist walks
proc plain {name} { string map {\\ ""} $name }

proc buffer_master {master} {
  expr {[string match BUF* $master] || [string match HB* $master]}
}

proc hold_buffer {inst} {
  expr {[regexp {^hold\d+$} [$inst getName]] && [buffer_master [[$inst getMaster] getName]]}
}

# the net's driver as {port name} or {pin iterm}
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# clock source, clock gates and SRAM tap above a clock net
proc clock_branch {net} {
  global branch_memo
  set name [$net getName]
  if {[info exists branch_memo($name)]} { return $branch_memo($name) }
  set result {none 0 0}
  lassign [driver $net] kind object
  if {$kind eq "port"} {
    set result [list $object 0 0]
  } elseif {$kind eq "pin"} {
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lassign [clock_branch [[$inst findITerm CLK] getNet]] source gates sram
      set result [list $source [expr {$gates + 1}] $sram]
    } elseif {[buffer_master $master] || [string match INV* $master] || [string match CKINV* $master]} {
      lassign [clock_branch [[$inst findITerm A] getNet]] source gates sram
      if {[string match sram_clock_buffer_* [$inst getName]]} { set sram 1 }
      set result [list $source $gates $sram]
    }
  }
  set branch_memo($name) $result
  return $result
}

proc branch_label {branch} {
  lassign $branch source gates sram
  if {$source eq "hclk"} { return hclk }
  if {$source ne "clk"} { return unclocked }
  if {$sram} { return sram }
  if {$gates == 0} { return ungated }
  if {$gates == 1} { return "1 gate" }
  return "$gates gates"
}

# clock branch of every clocked instance, by the timer's name
set branch_of [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { continue }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} { set pin [$inst findITerm clk] }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { continue }
  dict set branch_of [plain [$inst getName]] [branch_label [clock_branch [$pin getNet]]]
}

# clock arrivals, midway between early and late, as the clock report reads them
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
  expr {($early + $late) / 2.0}
}

proc clock_pin {cell} {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {![llength $pin]} { set pin [get_pins -quiet [get_full_name $cell]/clk] }
  return $pin
}

# port registers, as the clock report finds them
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
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} { continue }
  set ends [get_fanout -from $port -endpoints_only]
  if {[llength [lmap pin $ends { expr {[dict exists $async_pins [get_full_name $pin]] ? 1 : [continue]} }]]} { continue }
  foreach pin $ends {
    if {[dict exists $data_pins [get_full_name $pin]]} { dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1 }
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

proc mean {values} { expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0} }
proc spread {values} { expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]} }

# core clock arrivals by branch
set arrivals [dict create]
set groups [dict create]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [plain [$inst getName]] }
}
foreach name $macros {
  set time [clock_arrival [get_pins $name/clk]]
  dict set arrivals $name $time
  dict lappend groups "SRAM clk pins" $time
}
set register_means [dict create]
foreach clock [all_clocks] {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $macros} { continue }
    set time [clock_arrival $pin]
    if {$time ne ""} { lappend times $time }
  }
  dict set register_means [get_name $clock] [mean $times]
}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set time [clock_arrival $pin]
  if {$time eq "" || $name in $macros} { continue }
  dict set arrivals $name $time
  dict lappend groups registers $time
  dict lappend groups "register [dict get $branch_of $name]" $time
  if {[dict exists $port_registers $name]} {
    dict lappend groups "port registers" $time
  } else {
    dict lappend groups "core [dict get $branch_of $name]" $time
    dict lappend groups "core registers" $time
  }
  dict lappend groups "registers and SRAM" $time
}
foreach name $macros { dict lappend groups "registers and SRAM" [dict get $arrivals $name] }

set register_mean [mean [dict get $groups registers]]
puts ""
puts "clk arrivals at $corner: register clock pins, midway between early and late (ps)"
puts [format "  %-22s %7s %8s %8s %8s %8s" group pins min mean max spread]
set order {"registers and SRAM" registers "SRAM clk pins"}
foreach prefix {register core} {
  if {$prefix eq "core"} { lappend order "port registers" "core registers" }
  lappend order {*}[lsort [lmap group [dict keys $groups] { expr {[string match "$prefix *" $group] && $group ni $order ? $group : [continue]} }]]
}
foreach group $order {
  set times [dict get $groups $group]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "  %-22s %7d %8.1f %8.1f %8.1f %8.1f" $group [llength $times] $low [mean $times] $high [expr {$high - $low}]]
}
set with_sram [spread [dict get $groups "registers and SRAM"]]
set registers_only [spread [dict get $groups registers]]
set core_only [spread [dict get $groups "core registers"]]
puts [format "  spread %.1f ps with the SRAM clk pins, %.1f over the registers (the SRAM lead adds %.1f), %.1f without the port registers (they add %.1f)" \
  $with_sram $registers_only [expr {$with_sram - $registers_only}] $core_only [expr {$registers_only - $core_only}]]
set core_means [lmap group $order { expr {[string match "core *" $group] && $group ne "core registers" ? [mean [dict get $groups $group]] : [continue]} }]
puts [format "  core groups' means lie within %.1f ps of each other" [spread $core_means]]
set port_kinds [dict create]
dict for {name _} $port_registers {
  if {[dict exists $arrivals $name] && [dict exists $branch_of $name]} { dict incr port_kinds [dict get $branch_of $name] }
}
puts "  port registers by branch: [join [lmap {kind count} $port_kinds { list $kind $count }] {, }]"
with_output_to_variable skew_text { report_clock_skew -setup -clock [get_clocks clk] -digits 1 }
if {[regexp {([-0-9.]+) setup skew} $skew_text -> skew]} { puts "  report_clock_skew -setup: $skew ps" }

# SRAM clock lead
puts ""
puts "SRAM clock lead at $corner: register mean [format %.1f $register_mean] ps less the macro's clk arrival"
foreach name [lsort -dictionary $macros] {
  set time [dict get $arrivals $name]
  puts [format "  %-48s clk %7.1f  lead %6.1f" $name $time [expr {$register_mean - $time}]]
}

# hold paths at the fast corner, and at the slow one when asked
set hold_paths [expr {$corner eq "FF"}]
if {[info exists ::env(HOLD_PATHS)]} { set hold_paths $::env(HOLD_PATHS) }
if {!$hold_paths} {
  puts ""
  puts "hold report at $corner: done"
  exit 0
}

# hold buffers and their endpoint classes, as the cell report counts them
set holds [dict create]
foreach inst [$block getInsts] {
  if {[hold_buffer $inst]} { dict set holds [$inst getName] $inst }
}

proc driver_past_buffers {net} {
  global driver_memo
  set name [$net getName]
  if {[info exists driver_memo($name)]} { return $driver_memo($name) }
  set result [driver $net]
  for {set depth 0} {$depth < 256} {incr depth} {
    lassign $result kind object
    if {$kind ne "pin"} { break }
    set inst [$object getInst]
    if {![buffer_master [[$inst getMaster] getName]]} { break }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { break }
    set result [driver [$input getNet]]
  }
  set driver_memo($name) $result
  return $result
}

proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} { return sram }
  if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} { return scan }
  if {[lindex [driver_past_buffers [$iterm getNet]] 0] eq "port"} { return port }
  return other
}

proc buffer_class {inst} {
  set classes {}
  set nets [list [[output_iterm $inst] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set load [$iterm getInst]
      if {[buffer_master [[$load getMaster] getName]]} {
        lappend nets [[output_iterm $load] getNet]
      } else {
        lappend classes [endpoint_class $iterm]
      }
    }
    if {[llength [$net getBTerms]]} { lappend classes other }
  }
  foreach class {sram scan port other} {
    if {$class in $classes} { return $class }
  }
  return other
}

set class_of [dict create]
dict for {name inst} $holds { dict set class_of $name [buffer_class $inst] }

# runs: a run starts where a hold buffer's input comes from another cell or from a net that branches, and goes
# on while a buffer's only load is the next hold buffer
proc only_hold_load {inst} {
  global holds
  set net [[output_iterm $inst] getNet]
  if {[llength [$net getBTerms]]} { return "" }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  if {[llength $loads] != 1} { return "" }
  set load [[lindex $loads 0] getInst]
  expr {[dict exists $holds [$load getName]] ? $load : ""}
}

set runs {}
set branching 0
dict for {name inst} $holds {
  lassign [driver [[$inst findITerm A] getNet]] kind object
  if {$kind eq "pin" && [dict exists $holds [[$object getInst] getName]]} {
    if {[only_hold_load [$object getInst]] ne ""} { continue }
    incr branching
  }
  set members [list $name]
  set next [only_hold_load $inst]
  while {$next ne ""} {
    lappend members [$next getName]
    set next [only_hold_load $next]
  }
  lappend runs $members
}
set run_of [dict create]
foreach members $runs {
  foreach name $members { dict set run_of $name [lindex $members 0] }
}
puts ""
puts "hold buffers: [dict size $holds] in [llength $runs] runs, $branching runs start behind a hold buffer that drives more than one load"

# worst path through each run
# the buffer's delay is its cell and its output wire, from its input to the next pin on the path, as the timer
# reads them; removing it would also change the driver's load and wire, which this estimate leaves out
proc path_figures {end} {
  global holds
  set points [get_property $end points]
  set pins {}
  set times {}
  foreach point $points {
    lappend pins [get_full_name [get_property $point pin]]
    lappend times [get_property $point arrival]
  }
  set delays [dict create]
  for {set index 0} {$index < [llength $pins]} {incr index} {
    if {![regexp {^(hold\d+)/A$} [lindex $pins $index] -> name] || ![dict exists $holds $name]} { continue }
    set next [expr {$index + 1}]
    while {$next < [llength $pins] && [string match $name/* [lindex $pins $next]]} { incr next }
    if {$next >= [llength $pins]} { continue }
    dict set delays $name [expr {[lindex $times $next] - [lindex $times $index]}]
  }
  return $delays
}

proc cell_name {pin} {
  if {[get_property $pin is_port]} { return "" }
  get_full_name [get_cells -of_objects $pin]
}

proc side {pin} {
  global branch_of
  set name [cell_name $pin]
  if {$name eq ""} { return port }
  if {[dict exists $branch_of $name]} { return [dict get $branch_of $name] }
  return unclocked
}

proc side_arrival {pin clock} {
  global register_means
  set name [cell_name $pin]
  if {$name eq ""} {
    if {![llength $clock]} { return "" }
    return [dict get $register_means [get_name $clock]]
  }
  set clock [clock_pin [get_cells $name]]
  if {![llength $clock]} { return "" }
  clock_arrival $clock
}

set results [dict create]
set untimed 0
set untimed_buffers 0
set shared_paths 0
set started [clock seconds]
foreach members $runs {
  set head [lindex $members 0]
  set end [lindex [find_timing_paths -path_delay min -through [get_pins $head/A] -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$end eq ""} {
    incr untimed
    incr untimed_buffers [llength $members]
    continue
  }
  set slack [get_property $end slack]
  set delays [path_figures $end]
  set own {}
  foreach name $members {
    if {[dict exists $delays $name]} { lappend own [dict get $delays $name] }
  }
  set total [tcl::mathop::+ 0.0 {*}[dict values $delays]]
  set other_runs [lsort -unique [lmap name [dict keys $delays] { dict get $run_of $name }]]
  if {[llength $other_runs] > 1} { incr shared_paths }
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set launch_time [side_arrival $start [get_property $end startpoint_clock]]
  set capture_time [side_arrival $finish [get_property $end endpoint_clock]]
  set difference [expr {$launch_time ne "" && $capture_time ne "" ? $capture_time - $launch_time : ""}]
  dict set results $head [dict create members $members slack $slack before [expr {$slack - $total}] own $own \
    launch [side $start] capture [side $finish] difference $difference \
    start [cell_name $start] finish [get_full_name $finish] class [dict get $class_of $head]]
}
if {[info exists ::env(HOLD_RUNS)]} {
  set listing [open $::env(HOLD_RUNS) w]
  dict for {head result} $results {
    puts $listing [join [list $head [dict get $result class] [llength [dict get $result members]] [dict get $result slack] \
      [join [dict get $result own] ,] [dict get $result launch] [dict get $result capture] [dict get $result start] [dict get $result finish]] \t]
  }
  close $listing
}
puts "hold paths: [dict size $results] runs timed in [expr {[clock seconds] - $started}] s, $untimed runs ($untimed_buffers buffers) on no timed hold path, $shared_paths worst paths pass hold buffers of more than one run"

# hold buffers by class and by the branches of the worst path
proc branch_rows {class} {
  global results
  set cells [dict create]
  dict for {head result} $results {
    if {[dict get $result class] ne $class} { continue }
    set key [list [dict get $result launch] [dict get $result capture]]
    set buffers [llength [dict get $result members]]
    dict update cells $key cell {
      if {![info exists cell]} { set cell {0 0 {} {} {}} }
      lassign $cell count runs differences slacks befores
      incr count $buffers
      incr runs
      if {[dict get $result difference] ne ""} { lappend differences [dict get $result difference] }
      lappend slacks [dict get $result slack]
      lappend befores [dict get $result before]
      set cell [list $count $runs $differences $slacks $befores]
    }
  }
  puts [format "  %-10s %-10s %8s %6s %12s %10s %12s" launch capture buffers runs "capture-launch" "slack" "before"]
  foreach {key cell} [lsort -stride 2 -index {1 0} -integer -decreasing $cells] {
    lassign $cell count runs differences slacks befores
    puts [format "  %-10s %-10s %8d %6d %12.1f %10.1f %12.1f" {*}$key $count $runs [mean $differences] [mean $slacks] [mean $befores]]
  }
}

foreach class {other scan port sram} {
  set buffers 0
  dict for {name value} $class_of { if {$value eq $class} { incr buffers } }
  puts ""
  puts "$class endpoints, $buffers hold buffers: by the launching and capturing registers' clock branches of each run's worst $corner"
  puts "hold path; capture-launch: mean clock arrival difference in ps, slack and before: mean slack now and without the run's"
  puts "path's hold buffers (ps)"
  branch_rows $class
}

# hold slack before the buffers
puts ""
puts "hold slack of each run's worst path without the hold buffers on it: slack now less the delays of those buffers,"
puts "an estimate that leaves the wire changes out; runs in bins of 10 ps"
set bins [dict create]
dict for {head result} $results {
  set bin [expr {int(floor([dict get $result before] / 10.0)) * 10}]
  dict set bins $bin [dict get $result class] [expr {[dict exists $bins $bin [dict get $result class]] ? [dict get $bins $bin [dict get $result class]] + 1 : 1}]
}
puts [format "  %-14s %7s %7s %7s %7s" "ps" other scan port sram]
foreach bin [lsort -integer [dict keys $bins]] {
  set row [format "  %-14s" "\[$bin, [expr {$bin + 10}])"]
  foreach class {other scan port sram} {
    append row [format " %7d" [expr {[dict exists $bins $bin $class] ? [dict get $bins $bin $class] : 0}]]
  }
  puts $row
}

# buffers that the path does not need
# per run, the most of its own buffers whose delays, smallest first, fit into the slack above the floor
proc removable {delays slack floor} {
  set count 0
  set room [expr {$slack - $floor}]
  foreach delay [lsort -real $delays] {
    if {$delay > $room} { break }
    set room [expr {$room - $delay}]
    incr count
  }
  return $count
}

puts ""
puts "hold buffers that $corner timing on these parasitics would not need: per run, its buffers on the worst path, smallest"
puts "delay first, while the path keeps the floor"
puts [format "  %-8s %8s %8s %14s %14s %12s" class buffers runs "floor 0 ps" "floor 5 ps" "runs all 0"]
set totals {0 0 0 0 0}
foreach class {other scan port sram} {
  set buffers 0
  set count 0
  set at_zero 0
  set at_five 0
  set emptied 0
  dict for {head result} $results {
    if {[dict get $result class] ne $class} { continue }
    incr count
    incr buffers [llength [dict get $result members]]
    set zero [removable [dict get $result own] [dict get $result slack] 0.0]
    incr at_zero $zero
    incr at_five [removable [dict get $result own] [dict get $result slack] 5.0]
    if {$zero == [llength [dict get $result members]]} { incr emptied }
  }
  puts [format "  %-8s %8d %8d %14d %14d %12d" $class $buffers $count $at_zero $at_five $emptied]
  set totals [lmap total $totals value [list $buffers $count $at_zero $at_five $emptied] { expr {$total + $value} }]
}
puts [format "  %-8s %8d %8d %14d %14d %12d" all {*}$totals]

# SRAM by SRAM
# worst path into each input pin, with its hold buffers taken off as above
set inputs {}
foreach name $macros {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin is_clock]} { continue }
    lappend inputs $pin
  }
}
set input_worst [dict create]
set input_before [dict create]
foreach end [find_timing_paths -path_delay min -to $inputs -group_path_count [expr {[llength $inputs] * 2}] -endpoint_path_count 1] {
  set macro [cell_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  set before [expr {$slack - [tcl::mathop::+ 0.0 {*}[dict values [path_figures $end]]]}]
  if {![dict exists $input_worst $macro] || $slack < [dict get $input_worst $macro]} { dict set input_worst $macro $slack }
  if {![dict exists $input_before $macro] || $before < [dict get $input_before $macro]} { dict set input_before $macro $before }
}
set behind [dict create]
set behind_before [dict create]
set into [dict create]
dict for {head result} $results {
  if {[dict get $result start] in $macros} {
    dict incr behind [dict get $result start] [llength [dict get $result members]]
    set value [dict get $result before]
    if {![dict exists $behind_before [dict get $result start]] || $value < [dict get $behind_before [dict get $result start]]} {
      dict set behind_before [dict get $result start] $value
    }
  }
  regexp {^(.*)/[^/]+$} [dict get $result finish] -> finish
  if {$finish in $macros} { dict incr into $finish [llength [dict get $result members]] }
}
puts ""
puts "SRAMs at $corner (ps): lead as above; inputs: worst hold slack at the write, address and enable pins, now and"
puts "without the hold buffers on the worst path; read: worst hold slack through rd_out; buffers into the inputs and"
puts "behind the outputs (runs whose worst path starts at the macro), with the worst slack of those runs without them"
puts [format "  %-44s %6s %8s %8s %8s %6s %7s %8s" macro lead inputs before read into behind before]
foreach name [lsort -dictionary $macros] {
  set read 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $read} { set read $slack }
  }
  puts [format "  %-44s %6.1f %8s %8s %8.1f %6d %7d %8s" [string map {.u_macro ""} $name] \
    [expr {$register_mean - [dict get $arrivals $name]}] \
    [expr {[dict exists $input_worst $name] ? [format %.1f [dict get $input_worst $name]] : "-"}] \
    [expr {[dict exists $input_before $name] ? [format %.1f [dict get $input_before $name]] : "-"}] \
    $read \
    [expr {[dict exists $into $name] ? [dict get $into $name] : 0}] \
    [expr {[dict exists $behind $name] ? [dict get $behind $name] : 0}] \
    [expr {[dict exists $behind_before $name] ? [format %.1f [dict get $behind_before $name]] : "-"}]]
}

puts ""
puts "hold report at $corner: done"
