# cells of the tree and the nets they drive
proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# a net reached from the clk port through tree buffers alone
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "clk"}] }
    set driver [net_driver $net]
    if {$driver eq "" || ![tree_cell $driver]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

proc arrivals {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock tree: no arrival read at $pin"
  }
  list $early $late
}

proc late_arrival {pin corner} {
  lindex [arrivals $pin $corner] 1
}

# midway between early and late, as the mean arrival that port budgets count from
proc middle_arrival {pin corner} {
  lassign [arrivals $pin $corner] early late
  expr {($early + $late) / 2}
}

# registers whose data pin an input port reaches or that drive an output port, by name
proc port_register_pins {block inputs outputs} {
  set found {}
  foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only] [get_fanin -to [get_ports $outputs] -startpoints_only]] {
    if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name]} { continue }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} { continue }
    if {[string match ICG* [[$inst getMaster] getName]]} { continue }
    if {[clock_source [[$inst findITerm CLK] getNet]] ne "clk"} { continue }
    dict set found $name [$inst findITerm CLK]
  }
  return $found
}

# the leaf buffer feeding a clock pin takes its input one buffer further up, and a gated register is
# pulled by its gate's clock pin; returns the buffer moved and the two nets whose loads changed
# a net that already drives max_loads cells takes no more, because in run r37 two rounds of pulls hung 18
# leaf buffers on one gate's output, whose routed slew of 109 ps then clocked its registers 43 ps late
proc pull_up {pin {max_loads 1000}} {
  set driver [net_driver [$pin getNet]]
  if {$driver eq ""} { return {} }
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} { return [pull_up [$driver findITerm CLK] $max_loads] }
  if {![string match BUF* $master]} { return {} }
  set input [$driver findITerm A]
  set lower [$input getNet]
  set upper [net_driver $lower]
  if {$upper eq ""} { return {} }
  if {![string match BUF* [[$upper getMaster] getName]]} { return {} }
  set target [[$upper findITerm A] getNet]
  set loads [llength [lmap iterm [$target getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
  if {$loads >= $max_loads} { return {} }
  $input disconnect
  $input connect $target
  list $driver $lower $target
}

# a clock pin's net gets one buffer more between its driver and its loads; returns the new buffer and
# the two nets
proc push_down {block pin master index} {
  set net [$pin getNet]
  set driver [net_driver $net]
  if {$driver eq ""} { return {} }
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} { set output $iterm }
  }
  set buffer [odb::dbInst_create $block $master "port_clock_delay_$index"]
  set head [odb::dbNet_create $block "port_clock_delay_${index}_in"]
  $head setSigType CLOCK
  $output disconnect
  $output connect $head
  [$buffer findITerm A] connect $head
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  list $buffer $net $head
}
