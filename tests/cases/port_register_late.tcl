read_db $::env(LAYOUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# the first output port, by name, that a flop drives past buffers and inverters alone
proc driving_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} { return $driver }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set flop ""
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  set bterm [$block findBTerm $port]
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} { continue }
  set flop [driving_flop [$bterm getNet]]
  if {$flop ne ""} { break }
}
if {$flop eq ""} { error "port_register_late: no output port is driven by a flop" }

# the clock port at the root of the flop's tree, past buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
set clock [clock_port [[$flop findITerm CLK] getNet]]
if {$clock eq ""} { error "port_register_late: no clock port found for [$flop getName]" }

# four buffers between the flop's clock pin and its leaf of the tree
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set pin [$flop findITerm CLK]
set net [$pin getNet]
$pin disconnect
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
  set inst [odb::dbInst_create $block $buffer "port_register_late_$stage"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block "port_register_late_clock_$stage"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
}
$pin connect $net
puts "port_register_late: [$flop getName], which drives $port, clocked from $clock through four more buffers"
write_db $::env(FAULT_DB)
