set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

# widen the die by 2.16 um to the east, as an outline computed again from a larger netlist would
set block [ord::get_db_block]
set die [$block getDieArea]
set wider [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2160}] [$die yMax]]
$block setDieArea $wider
write_def $::env(FAULT_DEF)
