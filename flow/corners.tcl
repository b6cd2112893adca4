# slow corner for setup, fast corner for hold, from the clock tree on
# a stage whose repair reads one corner loads that corner alone, because with both loaded the timer mixes
# their delays and reads setup and hold up to 20 ps worse than sign-off
if {![info exists session_corners]} { set session_corners {slow fast} }
define_corners {*}$session_corners
set liberty $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

foreach {corner process} {slow SS fast FF} {
  if {$corner ni $session_corners} { continue }
  foreach vt {L R SL} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $liberty/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $liberty/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $liberty/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  # the SRAM has a typical view only, which the SDC derates
  read_liberty -corner $corner $liberty/fakeram_256x64.lib
}

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}]
