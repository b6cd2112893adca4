set liberty $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

foreach vt {L R SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty $liberty/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz
  }
  read_liberty $liberty/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $liberty/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $liberty/fakeram_256x64.lib

# cells kept out of repair, as in synthesis
# the fractional-drive cells leave slews of several hundred ps on the long nets of this outline
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}]
