# flops that take part in scan: every plain rising-edge flop but the first stages of synchronizers; the
# reset synchronizers have an asynchronous clear, which no scan flop of the kit has, so they stay as they are
proc scan_candidates {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFFHQN* $master] && ![string match SDFH* $master]} { continue }
    if {[string match *stage1* [$inst getName]]} { continue }
    lappend found $inst
  }
  return $found
}
