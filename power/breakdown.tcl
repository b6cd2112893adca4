set breakdown_limit 0.005
set breakdown_classes {flop gate clock_buffer hold_buffer buffer logic other}
set class_labels {flop flops gate "clock gates" clock_buffer "clock buffers" hold_buffer "hold buffers"
  buffer "other buffers" logic logic other "fill and taps"}
set vt_labels {SL SLVT L LVT R RVT}
set clock_pin_cache [dict create]

proc clock_pin_names {cell} {
  global clock_pin_cache
  set master [get_property $cell ref_name]
  if {![dict exists $clock_pin_cache $master]} {
    dict set clock_pin_cache $master [lmap pin [get_pins -of_objects $cell -filter "is_clock==1"] { get_property $pin lib_pin_name }]
  }
  dict get $clock_pin_cache $master
}

# the cells sorted once, in a proc of their own so that the power script keeps its variables
proc classify_cells {} {
  global block kinds clock_branches breakdown_cells clock_sinks
  # clock branches
  # the trunk takes the nets reached from a clock port through repeaters alone, a gated branch those below a
  # clock gate's output
  set clock_branches [dict create]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { continue }
      set pending [list [list [$bterm getNet] trunk]]
      while {[llength $pending]} {
        lassign [lindex $pending end] net branch
        set pending [lrange $pending 0 end-1]
        if {[dict exists $clock_branches [$net getName]]} { continue }
        dict set clock_branches [$net getName] [list $clock_name $branch]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} { continue }
          set inst [$iterm getInst]
          set kind [dict get $kinds [[$inst getMaster] getName]]
          if {$kind eq "buffer"} {
            set next $branch
          } elseif {$kind eq "gate" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set next gated
          } else {
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [list [$output getNet] $next] }
          }
        }
      }
    }
  }

  # cell classes
  # flops take in scan flops and lockup latches; a repeater is a clock buffer by its name or by the net it drives
  set breakdown_cells {}
  set clock_sinks {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set master_name [$master getName]
    set vt -
    regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt
    set output_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output_net [$iterm getNet] }
    }
    set class logic
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      set class other
    } else {
      switch [dict get $kinds $master_name] {
        gate { set class gate }
        sequential { set class flop }
        buffer {
          if {[regexp {^(clkbuf_|sram_clock_buffer_|port_clock_delay_)} [string map {\\ {}} $name]] ||
              ($output_net ne "" && ([$output_net getSigType] eq "CLOCK" || [dict exists $clock_branches [$output_net getName]]))} {
            set class clock_buffer
          } elseif {[regexp {^(BUF|HB)} $master_name] && [regexp {^hold[0-9]+$} [string map {\\ {}} $name]]} {
            set class hold_buffer
          } else {
            set class buffer
          }
        }
      }
    }

    # repeaters count in the branch that they drive, clock gates and flops in the one at their clock pin
    set branch -
    if {$class eq "clock_buffer" && $output_net ne "" && [dict exists $clock_branches [$output_net getName]]} {
      set branch [dict get $clock_branches [$output_net getName]]
    }
    lappend breakdown_cells [list $cell $class $vt $branch]

    if {$class in {flop gate}} {
      set clock_pins [clock_pin_names $cell]
      set branch -
      set others {}
      foreach pin [get_pins -of_objects $cell] {
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name ni $clock_pins} {
          lappend others $pin [string map {\\ {}} $name]/$pin_name [get_property $pin direction]
          continue
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $clock_branches [[$iterm getNet] getName]]} {
          set branch [dict get $clock_branches [[$iterm getNet] getName]]
        }
      }
      lappend clock_sinks [list $cell $class $branch $others]
    }
  }
}
classify_cells

# duty of the named pins in a window's activity file, which the power figures read
proc pin_duties {file instances} {
  set duties [dict create]
  set depth 0
  set in_net 0
  set instance ""
  set input [open $file]
  while {[gets $input line] >= 0} {
    set line [string trim $line]
    if {[string match "(INSTANCE *" $line]} {
      incr depth
      set instance [string map {\\ {}} [string range $line 10 end]]
      continue
    }
    if {$line eq "(NET"} {
      set in_net 1
      continue
    }
    if {$line eq ")"} {
      if {$in_net} { set in_net 0 } else { incr depth -1 }
      continue
    }
    if {$in_net && $depth == 2 && [dict exists $instances $instance] &&
        [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)} $line -> pin low high] && $low + $high > 0} {
      dict set duties $instance/[string map {\\ {}} $pin] [expr {double($high) / ($low + $high)}]
    }
  }
  close $input
  return $duties
}

# stills the given pins at their own duty, in steps of 1%, so that a cell's state-dependent power keeps
# its weights
proc still_pins {pins duties} {
  set groups [dict create]
  set missing 0
  foreach {pin name} $pins {
    if {[dict exists $duties $name]} {
      set duty [format %.2f [dict get $duties $name]]
    } else {
      set duty 0.50
      incr missing
    }
    dict lappend groups $duty $pin
  }
  dict for {duty group} $groups { set_power_activity -pins $group -density 0 -duty $duty }
  return $missing
}

proc add {name key value} {
  upvar $name table
  if {![dict exists $table $key]} { dict set table $key 0.0 }
  dict set table $key [expr {[dict get $table $key] + $value}]
}

# the flops' and clock gates' clock pin power is what is left of their internal power once every other
# pin is stilled; it runs last in a window, because the stilled pins keep that activity until the next
# window's file is read
proc power_breakdown {run activity_file reported} {
  global breakdown_cells clock_sinks breakdown_classes class_labels vt_labels breakdown_limit
  set scene [sta::cmd_scene]
  set started [clock seconds]
  set leakage [dict create]
  set counts [dict create]
  set clock_power [dict create]
  set clock_counts [dict create]
  set data [dict create]
  set data_counts [dict create]
  set dynamic [dict create]
  foreach entry $breakdown_cells {
    lassign $entry cell class vt branch
    lassign [sta::instance_power $cell $scene] internal switching cell_leakage
    add leakage $class,$vt $cell_leakage
    dict incr counts $class,$vt
    if {$class in {flop gate}} {
      dict set dynamic $cell [list $internal $switching]
    } elseif {$branch ne "-"} {
      lassign $branch clock_name branch_name
      add clock_power "$clock_name,$branch_name,repeaters,internal" $internal
      add clock_power "$clock_name,$branch_name,repeaters,switching" $switching
      dict incr clock_counts "$clock_name,$branch_name,repeaters"
    } else {
      add data $class,internal $internal
      add data $class,switching $switching
      dict incr data_counts $class
    }
  }

  # every pin of the flops and every input of the clock gates stilled, then the clock gates' outputs too
  set instances [dict create]
  foreach sink $clock_sinks {
    foreach {pin name direction} [lindex $sink 3] { dict set instances [lindex [split $name /] 0] 1 }
  }
  set duties [pin_duties $activity_file $instances]
  set inputs {}
  set outputs {}
  foreach sink $clock_sinks {
    lassign $sink cell class branch others
    foreach {pin name direction} $others {
      if {$class eq "gate" && $direction ne "input"} { lappend outputs $pin $name } else { lappend inputs $pin $name }
    }
  }
  set missing [still_pins $inputs $duties]
  set flop_clock_pins [dict create]
  foreach sink $clock_sinks {
    lassign $sink cell class
    if {$class eq "flop"} { dict set flop_clock_pins $cell [lindex [sta::instance_power $cell $scene] 0] }
  }
  incr missing [still_pins $outputs $duties]
  set stilled [expr {([llength $inputs] + [llength $outputs]) / 2}]

  foreach sink $clock_sinks {
    lassign $sink cell class branch
    lassign [dict get $dynamic $cell] internal switching
    if {$class eq "flop"} {
      set pin_power [dict get $flop_clock_pins $cell]
      set part "flop clock pins"
    } else {
      set pin_power [lindex [sta::instance_power $cell $scene] 0]
      set part "gate clock pins"
    }
    if {$branch eq "-"} {
      add data $class,internal $internal
      add data $class,switching $switching
      dict incr data_counts $class
      continue
    }
    lassign $branch clock_name branch_name
    add clock_power "$clock_name,$branch_name,$part,internal" $pin_power
    dict incr clock_counts "$clock_name,$branch_name,$part"
    if {$class eq "flop"} {
      add data flop,internal [expr {$internal - $pin_power}]
      add data flop,switching $switching
      dict incr data_counts flop
    } else {
      add clock_power "$clock_name,gated,gate outputs,internal" [expr {$internal - $pin_power}]
      add clock_power "$clock_name,gated,gate outputs,switching" $switching
      dict incr clock_counts "$clock_name,gated,gate outputs"
    }
  }

  # tables
  set lines {}
  set terms {}
  lappend lines [format "Power breakdown of the %s window in mW at SS, shares of its %.3f mW of standard-cell power." $run $reported]
  lappend lines "Leakage by cell class and threshold voltage (mW, share, cells):"
  set header [format "  %-14s" class]
  foreach {vt label} $vt_labels { append header [format " %22s" $label] }
  lappend lines [append header [format " %22s" all]]
  set leakage_total 0.0
  foreach class $breakdown_classes {
    set row [format "  %-14s" [dict get $class_labels $class]]
    set class_leakage 0.0
    set class_count 0
    foreach {vt label} [concat $vt_labels {- other}] {
      set value [expr {[dict exists $leakage $class,$vt] ? 1000.0 * [dict get $leakage $class,$vt] : 0.0}]
      set count [expr {[dict exists $counts $class,$vt] ? [dict get $counts $class,$vt] : 0}]
      set class_leakage [expr {$class_leakage + $value}]
      incr class_count $count
      if {$vt ne "-"} {
        append row [format " %7.3f %6.2f%% %6d" $value [expr {100.0 * $value / $reported}] $count]
        lappend terms [list $value "[dict get $class_labels $class] $label leakage"]
      }
    }
    if {!$class_count || ($class eq "other" && $class_leakage == 0.0)} { continue }
    lappend lines [append row [format " %7.3f %6.2f%% %6d" $class_leakage [expr {100.0 * $class_leakage / $reported}] $class_count]]
    set leakage_total [expr {$leakage_total + $class_leakage}]
  }
  lappend lines [format "  %-14s %7.3f %6.2f%%" total $leakage_total [expr {100.0 * $leakage_total / $reported}]]

  lappend lines "Clock network, internal and switching power (mW):"
  lappend lines [format "  %-6s %-6s %-17s %6s %9s %9s %9s %7s" clock branch part cells internal switching total share]
  set clock_total 0.0
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach {branch_name part} {trunk repeaters trunk "gate clock pins" trunk "flop clock pins"
        gated "gate outputs" gated repeaters gated "gate clock pins" gated "flop clock pins"} {
      set key "$clock_name,$branch_name,$part"
      if {![dict exists $clock_counts $key]} { continue }
      set internal [expr {[dict exists $clock_power $key,internal] ? 1000.0 * [dict get $clock_power $key,internal] : 0.0}]
      set switching [expr {[dict exists $clock_power $key,switching] ? 1000.0 * [dict get $clock_power $key,switching] : 0.0}]
      set total [expr {$internal + $switching}]
      lappend lines [format "  %-6s %-6s %-17s %6d %9.3f %9.3f %9.3f %6.2f%%" $clock_name $branch_name $part \
        [dict get $clock_counts $key] $internal $switching $total [expr {100.0 * $total / $reported}]]
      lappend terms [list $total "$clock_name $branch_name $part"]
      set clock_total [expr {$clock_total + $total}]
    }
  }
  lappend lines [format "  %-39s %9s %9s %9.3f %6.2f%%" total "" "" $clock_total [expr {100.0 * $clock_total / $reported}]]

  lappend lines "Data, internal and switching power outside the clock network (mW):"
  lappend lines [format "  %-14s %6s %9s %9s %9s %7s" class cells internal switching total share]
  set data_total 0.0
  foreach class $breakdown_classes {
    if {![dict exists $data_counts $class]} { continue }
    set internal [expr {1000.0 * [dict get $data $class,internal]}]
    set switching [expr {1000.0 * [dict get $data $class,switching]}]
    set total [expr {$internal + $switching}]
    if {$class eq "other" && $total == 0.0} { continue }
    lappend lines [format "  %-14s %6d %9.3f %9.3f %9.3f %6.2f%%" [dict get $class_labels $class] \
      [dict get $data_counts $class] $internal $switching $total [expr {100.0 * $total / $reported}]]
    lappend terms [list $total "[dict get $class_labels $class] data"]
    set data_total [expr {$data_total + $total}]
  }
  lappend lines [format "  %-14s %6s %9s %9s %9.3f %6.2f%%" total "" "" "" $data_total [expr {100.0 * $data_total / $reported}]]

  lappend lines "Largest terms:"
  foreach term [lrange [lsort -decreasing -real -index 0 $terms] 0 4] {
    lassign $term value label
    lappend lines [format "  %-36s %7.3f mW %6.2f%%" $label $value [expr {100.0 * $value / $reported}]]
  }

  set sum [expr {$leakage_total + $clock_total + $data_total}]
  set difference [expr {$sum - $reported}]
  set share [expr {abs($difference) / $reported}]
  lappend lines [format "power breakdown: %s adds up to %.3f mW, %+.4f mW (%.3f%%) from the reported %.3f mW;\
    %d pins stilled, %d at 50%% duty for want of a simulated one, %d s" \
    $run $sum $difference [expr {100.0 * $difference / $reported}] $reported $stilled $missing [expr {[clock seconds] - $started}]]
  set problem ""
  if {$share > $breakdown_limit} {
    set problem [format "power breakdown: %s adds up to %.3f mW, %.2f%% from the reported %.3f mW, limit %.1f%%" \
      $run $sum [expr {100.0 * $share}] $reported [expr {100.0 * $breakdown_limit}]]
  }
  list $lines $problem
}
