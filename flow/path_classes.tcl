set flow [file dirname [info script]]
source $flow/settings.tcl
source [file join $flow .. tools layout.tcl]
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

set database $build/final.odb
if {[info exists ::env(LAYOUT_DB)]} { set database $::env(LAYOUT_DB) }
set parasitics $build/final.spef
if {[info exists ::env(LAYOUT_SPEF)]} { set parasitics $::env(LAYOUT_SPEF) }
foreach file [list $database $parasitics] {
  if {$file ne "estimate" && ![file exists $file]} {
    puts "FAIL path classes: no $file"
    exit 1
  }
}

# libraries of the slow corner
set liberty $platform/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty $liberty/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz
  }
  read_liberty $liberty/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $liberty/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $liberty/fakeram_256x64.lib

# a placed database has no tree, so its clocks stay ideal and the port budgets count from the clock source
set ideal [expr {[info exists ::env(PATHS_IDEAL)] && $::env(PATHS_IDEAL) eq "1"}]
read_db $database
set block [ord::get_db_block]
if {!$ideal} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
if {!$ideal} { set_propagated_clock [all_clocks] }
signoff_estimate 0
if {$parasitics eq "estimate"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
puts "path classes: $database at SS, $::env(SDC) (clk period [get_property [get_clocks clk] period] ps), parasitics [expr {$parasitics eq "estimate" ? "estimated from the placement" : "from $parasitics"}], clocks [expr {$ideal ? "ideal" : "propagated"}]"
set failures 0

# class members by name
set registers [dict create]
set multiply {}
set solver {}
set reweight {}
set accumulator {}
set inside {}
set outside {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  dict set registers $name 1
  if {[regexp {^u_score_array\.g_lane\[\d+\]\.u_lane\.u_residual_weight\.(partial_high|partial_low|product|residual_sum)\[} $name]} {
    lappend multiply $cell
  }
  if {[string match u_solver* $name]} { lappend solver $cell }
  if {[string match u_reweight* $name]} { lappend reweight $cell }
  if {[regexp {^u_reweight\.sum\[} $name]} { lappend accumulator $cell }
  if {[string match u_score_array.* $name]} { lappend inside $cell } else { lappend outside $cell }
}
set macros [get_cells -filter "ref_name == fakeram_256x64"]
set macro_names [lmap cell $macros { get_full_name $cell }]
set sram_outputs [get_pins -of_objects $macros -filter "direction == output"]
set gates [get_cells -filter "ref_name =~ ICG*"]
set gate_enables {}
foreach pin [get_pins -of_objects $gates] {
  if {[get_property $pin lib_pin_name] eq "ENA"} { lappend gate_enables $pin }
}
# the lanes' clock gates are endpoints of the broadcast as well
foreach cell $gates {
  if {[string match u_score_array.* [get_full_name $cell]]} { lappend inside $cell }
}
set inputs [get_ports $port_inputs]
set outputs [get_ports $port_outputs]
set input_names [lmap port $inputs { get_full_name $port }]
set output_names [lmap port $outputs { get_full_name $port }]
foreach {label objects} [list "macro outputs" $sram_outputs "lane multiply registers" $multiply \
    "clock gate enables" $gate_enables "solver registers" $solver "reweight registers" $reweight \
    "accumulator registers" $accumulator "score array registers" $inside "core ports" [concat $inputs $outputs]] {
  if {![llength $objects]} {
    puts "FAIL path classes: no $label found"
    incr failures
  }
}

# path walks
proc owner {pin} {
  if {[get_property $pin is_port]} { return "" }
  get_full_name [get_cells -of_objects $pin]
}

proc is_driver {pin} {
  set direction [get_property $pin direction]
  if {[get_property $pin is_port]} { return [expr {$direction eq "input"}] }
  expr {$direction in {output tristate bidirect}}
}

proc is_load {pin} {
  set direction [get_property $pin direction]
  if {[get_property $pin is_port]} { return [expr {$direction eq "output"}] }
  expr {$direction in {input bidirect}}
}

proc master {name} { get_property [get_cells $name] ref_name }

proc threshold {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { return $vt }
  return ""
}

# the clock arrival at the start's own clock pin, read from the pin line before the start in the full
# report, because the pin's arrival property also holds the data arrivals that pass the clock gates
proc launch_clock {start end} {
  with_output_to_variable text [list report_checks -through $start -to $end -path_delay max \
    -format full_clock_expanded -digits 3]
  set cell [owner $start]
  set name [get_full_name $start]
  set before {}
  foreach line [split $text \n] {
    if {![regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> time pin]} { continue }
    if {$pin eq $name} {
      lassign $before clock_time clock_pin
      if {[string first $cell/ $clock_pin] == 0} { return $clock_time }
      break
    }
    set before [list $time $pin]
  }
  puts "FAIL path classes: no clock pin line before $name in the report of its path"
  incr ::failures
  return 0.0
}

# stages, wire share and cells of a path; a step between two points that is neither an arc through a
# cell nor a wire from a driver to a load is reported as a failure, never passed over
proc facts {path_end} {
  set points [get_property $path_end points]
  set pins [lmap point $points { get_property $point pin }]
  set times [lmap point $points { get_property $point arrival }]
  set start [lindex $pins 0]
  set cells {}
  if {[owner $start] ne ""} { lappend cells [owner $start] }
  set stages {}
  set wire 0.0
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set from [lindex $pins $index-1]
    set to [lindex $pins $index]
    set cell [owner $to]
    if {$cell ne "" && $cell eq [owner $from]} {
      if {[lindex $stages end] ne $cell} { lappend stages $cell }
    } elseif {[is_driver $from] && [is_load $to]} {
      set wire [expr {$wire + [lindex $times $index] - [lindex $times $index-1]}]
      if {$cell ne "" && $cell ni $cells} { lappend cells $cell }
    } else {
      puts "FAIL path classes: unread step [get_full_name $from] to [get_full_name $to]"
      incr ::failures
    }
  }
  # an input port's external delay is left out of the span, and so is the launch clock's latency
  set launch [lindex $times 0]
  if {![get_property $start is_port]} { set launch [launch_clock $start [get_property $path_end endpoint]] }
  set span [expr {[lindex $times end] - $launch}]
  set mix [dict create L 0 R 0 SL 0]
  set drives [dict create]
  foreach cell $cells {
    set name [master $cell]
    set vt [threshold $name]
    if {$vt ne ""} { dict incr mix $vt }
    if {[regexp {(x[0-9p]+f?)_ASAP7_75t_} $name -> drive]} { dict incr drives $drive }
  }
  set drive_text [join [lmap {drive count} [lsort -stride 2 -index 0 -dictionary $drives] { string cat $drive : $count }]]
  dict create slack [get_property $path_end slack] start $start end [get_property $path_end endpoint] \
    depth [llength $stages] wire [expr {$span > 0 ? 100.0 * $wire / $span : 0.0}] mix $mix drives $drive_text \
    cells $cells
}

proc worst {args} {
  lindex [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0
}

# slack of the path between the same start and end
proc retime {start end} {
  set from [expr {[get_property $start is_port] ? "-from" : "-through"}]
  set found [worst $from $start -to $end]
  if {$found eq ""} { return "" }
  get_property $found slack
}

# the path's cells to one threshold, clock gates and macros left as they are; returns the old masters
# cells that the flow holds (the 1.2 GHz grade's port buffers) are released for the trial and held again
proc swap {cells vt} {
  set changed [dict create]
  foreach cell $cells {
    set name [master $cell]
    if {[string match ICG* $name] || [threshold $name] in [list "" $vt]} { continue }
    regsub {_ASAP7_75t_(L|R|SL)$} $name _ASAP7_75t_$vt twin
    set inst [[ord::get_db_block] findInst $cell]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells $cell] [lindex [get_lib_cells */$twin] 0]
    dict set changed $cell [list $name $held]
  }
  return $changed
}

proc restore {changed} {
  dict for {cell entry} $changed {
    lassign $entry name held
    replace_cell [get_cells $cell] [lindex [get_lib_cells */$name] 0]
    [[ord::get_db_block] findInst $cell] setDoNotTouch $held
  }
}

proc slack_text {slack} { expr {$slack eq "" ? "none" : [format %.1f $slack]} }

# worst path of each class
set classes [list \
  sram        [list -through $sram_outputs] \
  multiply    [list -to $multiply] \
  gate-enable [list -to $gate_enables] \
  solver      [list -to $solver] \
  reweight    [list -to $reweight] \
  accumulator [list -to $accumulator] \
  broadcast   [list -from [concat $outside $macros] -to $inside] \
  ports       {}]
set found [dict create]
foreach {class query} $classes {
  if {$class eq "ports"} {
    set ends [lmap end [list [worst -from $inputs] [worst -to $outputs]] { if {$end eq ""} continue; set end }]
    set path_end [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0 1]
  } else {
    set path_end [worst {*}$query]
  }
  if {$path_end eq ""} {
    puts "FAIL path classes: no constrained path in class $class"
    incr failures
    continue
  }
  dict set found $class [facts $path_end]
}

# everything else: the worst endpoint whose worst path lies in none of the classes above
proc classified {path_end} {
  global registers macro_names input_names output_names
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set from [owner $start]
  set to [owner $end]
  if {$from in $macro_names} { return 1 }
  if {[get_property $start is_port] && [get_full_name $start] in $input_names} { return 1 }
  if {[get_property $end is_port]} { return [expr {[get_full_name $end] in $output_names}] }
  if {[string match ICG* [master $to]] && [get_property $end lib_pin_name] eq "ENA"} { return 1 }
  if {![dict exists $registers $to]} { return 0 }
  if {[regexp {^u_score_array\.g_lane\[\d+\]\.u_lane\.u_residual_weight\.(partial_high|partial_low|product|residual_sum)\[} $to]} { return 1 }
  if {[string match u_solver* $to] || [string match u_reweight* $to]} { return 1 }
  expr {[string match u_score_array.* $to] && $from ne "" && ![string match u_score_array.* $from]
    && ([dict exists $registers $from] || $from in $macro_names)}
}
set other ""
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  if {![classified $path_end]} {
    set other $path_end
    break
  }
}
if {$other eq ""} {
  puts "FAIL path classes: every one of the 5000 worst endpoints lies in a class"
  incr failures
} else {
  dict set found other [facts $other]
}

# threshold voltages and drives count the launch and capture cells as well
puts [format "%-12s %8s %6s %6s %5s %5s %5s  %-34s  %s" class "slack ps" depth "wire" LVT RVT SLVT drives "endpoint <- startpoint"]
dict for {class path} $found {
  set mix [dict get $path mix]
  puts [format "%-12s %8.1f %6d %5.1f%% %5d %5d %5d  %-34s  %s <- %s" $class [dict get $path slack] [dict get $path depth] \
    [dict get $path wire] [dict get $mix L] [dict get $mix R] [dict get $mix SL] [dict get $path drives] \
    [get_full_name [dict get $path end]] [get_full_name [dict get $path start]]]
}

# threshold voltage alone: the path's cells to LVT, then to SLVT, each time swapped back
puts "\nthreshold gain: class: slack now / with the path's cells LVT / with them SLVT (ps)"
dict for {class path} $found {
  set start [dict get $path start]
  set end [dict get $path end]
  set now [retime $start $end]
  set line [list [slack_text $now]]
  foreach vt {L SL} {
    set changed [swap [dict get $path cells] $vt]
    lappend line [slack_text [retime $start $end]]
    restore $changed
    set back [retime $start $end]
    if {$back eq "" || $now eq "" || abs($back - $now) > 0.01} {
      puts "FAIL path classes: $class slack [slack_text $back] ps after the swap back, [slack_text $now] ps before"
      incr failures
    }
  }
  puts "$class: [join $line " / "] ([llength [dict get $path cells]] cells)"
}

# design
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  set cell_master [$inst getMaster]
  if {[$cell_master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} { continue }
  incr total
  set vt [threshold [$cell_master getName]]
  if {$vt ne ""} { dict incr counts $vt }
}
proc share {count total} { format %.2f%% [expr {$total ? 100.0 * $count / $total : 0.0}] }
puts "\ndesign: $total standard cells, SLVT [dict get $counts SL] ([share [dict get $counts SL] $total]),\
  LVT [dict get $counts L] ([share [dict get $counts L] $total]), RVT [dict get $counts R] ([share [dict get $counts R] $total])"

# cells on the violating paths, the worst path to each endpoint
set endpoint_limit 20000
set violating [find_timing_paths -path_delay max -slack_max 0 -group_path_count $endpoint_limit -endpoint_path_count 1]
set endpoints 0
set on_paths [dict create]
foreach path_end $violating {
  if {[get_property $path_end slack] >= 0} { continue }
  incr endpoints
  foreach point [get_property $path_end points] {
    set cell [owner [get_property $point pin]]
    if {$cell ne ""} { dict set on_paths $cell 1 }
  }
}
set path_counts [dict create L 0 R 0 SL 0]
foreach cell [dict keys $on_paths] {
  set vt [threshold [master $cell]]
  if {$vt ne ""} { dict incr path_counts $vt }
}
set needed [expr {[dict get $counts SL] + [dict get $path_counts L] + [dict get $path_counts R]}]
puts "violating: $endpoints endpoints under 0 ps (at most $endpoint_limit a path group), [dict size $on_paths] cells on their\
  worst paths: SLVT [dict get $path_counts SL], LVT [dict get $path_counts L], RVT [dict get $path_counts R]"
puts "violating: all of them SLVT would make $needed SLVT cells, [share $needed $total] of the standard cells against the 35% cap"

if {$failures} {
  puts "FAIL path classes: $failures failures"
  exit 1
}
