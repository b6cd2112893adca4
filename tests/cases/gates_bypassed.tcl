read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# every clock gate's loads moved onto the clock at its input, so the gate drives nothing
set gates 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  if {$clock eq "NULL" || $gated eq "NULL"} { continue }
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    $iterm disconnect
    $iterm connect $clock
    incr moved
  }
  incr gates
}
if {!$gates} { error "gates_bypassed: no clock gates in $::env(LAYOUT_DB)" }
puts "gates_bypassed: $gates clock gates bypassed, $moved loads moved to their clocks"
write_db $::env(FAULT_DB)
