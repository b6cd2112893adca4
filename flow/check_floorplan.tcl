set flow [file dirname [info script]]
source $flow/settings.tcl
set utilization_tolerance 0.03

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc um {value} { expr {double($value) / $::dbu} }

# outline: die and core equal the frozen settings, to the database unit
set die [$block getDieArea]
set core [$block getCoreArea]
set frozen [list die [list 0 0 $die_width $die_height] \
  core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]]
foreach {name box} [list die $die core $core] {
  set found [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach value $found wanted [dict get $frozen $name] {
    if {round($value * $dbu) != round($wanted * $dbu)} {
      fail "$name is [join $found { }] um, frozen at [join [dict get $frozen $name] { }] um"
      break
    }
  }
}
puts [format "outline: die %.3f x %.3f um (aspect %.3f, %.1f um2), core %.3f x %.3f um" \
  [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / [$die dy]}] [expr {[um [$die dx]] * [um [$die dy]]}] \
  [um [$core dx]] [um [$core dy]]]

# utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} { continue }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst }
}
set placed_utilization [expr {$used / $core_area}]
puts [format "utilization %.3f (planned %.2f)" $placed_utilization $utilization]
if {abs($placed_utilization - $utilization) > $utilization_tolerance} {
  fail [format "utilization %.3f is more than %.2f from %.2f" $placed_utilization $utilization_tolerance $utilization]
}

# macro row
set frame {}
set history {}
foreach inst $macros {
  if {[string match *frame_memory* [$inst getName]]} { lappend frame $inst }
  if {[string match *history_memory* [$inst getName]]} { lappend history $inst }
}
if {[llength $frame] != 8 || [llength $history] != 8} {
  fail "[llength $frame] frame and [llength $history] history macros, not eight of each"
}
set core_top [um [$core yMax]]
set frame_east 0.0
set history_west 1e9
foreach cluster [list $frame $history] {
  set names [lsort -dictionary [lmap inst $cluster { $inst getName }]]
  foreach name $names index [lsearch -all $names *] {
    set inst [$block findInst $name]
    set orient [$inst getOrient]
    set wanted [expr {$index % 2 ? "R0" : "MY"}]
    if {$orient ne $wanted} { fail "$name is $orient, planned $wanted" }
    set box [$inst getBBox]
    if {$core_top - [um [$box yMax]] > 0.1} { fail "$name stands [format %.3f [expr {$core_top - [um [$box yMax]]}]] um below the north edge" }
    if {$cluster eq $frame} {
      set frame_east [expr {max($frame_east, [um [$box xMax]])}]
    } else {
      set history_west [expr {min($history_west, [um [$box xMin]])}]
    }
  }
}
if {$frame_east > $history_west} { fail "frame memory reaches east of history memory" }

# channels and keep-outs
set channels 0
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
foreach cluster [list $frame $history] {
  set names [lsort -dictionary [lmap inst $cluster { $inst getName }]]
  foreach {left right} $names {
    set left_box [[$block findInst $left] getBBox]
    set right_box [[$block findInst $right] getBBox]
    set gap [um [expr {[$right_box xMin] - [$left_box xMax]}]]
    if {abs($gap - $channel_width) > 0.1} { fail [format "channel at %.2f um is %.2f um wide" [um [$left_box xMax]] $gap] }
    incr channels
    set mouth 0
    foreach box $soft {
      if {[$box xMin] <= [$left_box xMax] && [$box xMax] >= [$right_box xMin] && [$box yMax] <= [$left_box yMin]} { set mouth 1 }
    }
    if {!$mouth} { fail [format "channel at %.2f um has no soft blockage at its mouth" [um [$left_box xMax]]] }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { continue }
      set box [$inst getBBox]
      if {[$box xMax] > [$left_box xMax] && [$box xMin] < [$right_box xMin] && [$box yMin] >= [$left_box yMin]} {
        fail "[$inst getName] stands in the channel at [format %.2f [um [$left_box xMax]]] um"
      }
    }
  }
}
puts "channels $channels, soft blockages [llength $soft]"

# pins
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        incr supply_pins
        if {[[$box getTechLayer] getName] ne "M9"} { fail "supply pin [$bterm getName] is on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} { fail "pin [$bterm getName] is on $layer" }
      if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} {
        fail "pin [$bterm getName] is not on the west or east edge"
      }
    }
  }
}

if {!$supply_pins} { fail "no supply pins" }

# scan chains
# repair may have put buffers or inverters into a chain, clock inverters among them (CKINVDCx20 in the
# 1.2 GHz grade), so the trace passes through them
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}
proc reaches_port {net bterm} {
  if {[lsearch [$net getBTerms] $bterm] >= 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { continue }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $bterm]} { return 1 }
    }
  }
  return 0
}
set lengths {}
set seen 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} { fail "chain $chain has no scan ports"; continue }
  set net [$input getNet]
  set length 0
  set last ""
  while {1} {
    set next [chain_loads $net]
    if {[llength $next] != 1} { break }
    set inst [lindex $next 0]
    set pin [expr {[string match SDFH* [[$inst getMaster] getName]] ? "QN" : "Q"}]
    if {$pin eq "QN"} { incr length; set last $inst }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { break }
  }
  if {$net eq "NULL" || ![reaches_port $net $output]} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} { fail "chain $chain ends on [$last getName]" }
  lappend lengths $length
  incr seen $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "chains [join $lengths {, }] of $scan_flops scan flops"
if {$seen != $scan_flops} { fail "chains hold $seen of $scan_flops scan flops" }
if {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {($longest - $shortest) > $chain_balance * $longest} {
    fail "chains range from $shortest to $longest flops, beyond [expr {100 * $chain_balance}]%"
  }
}

# routing layers
set top_signal [lindex [split $signal_layers -] 1]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
if {[[$tech findLayer $top_signal] getRoutingLevel] > $top_level} { fail "signals may route up to $top_signal" }
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} { continue }
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
