lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty $platform/lib/NLDM

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# libraries at the slow corner
# the LVT files come first, since the first Vt named gives the flops and clock buffers
set libraries {}
foreach vt {L R SL} {
  lappend libraries {*}[glob $liberty/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_SS_nldm_211120.lib.gz]
  lappend libraries {*}[glob $liberty/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz]
  lappend libraries $liberty/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend libraries $liberty/fakeram_256x64.lib
read_liberty [lsort -unique $libraries]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef

# cells kept out
# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN to be swapped for SDFHx1 after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
source $platform/setRC.tcl

# registers as written
# registers keep their names and polarity, and none is dropped for being constant or equal to another,
# so that the netlist pairs register by register with the RTL in equivalence and sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# synthesis margin
# the flops are swapped for SDFHx1 after the floorplan, whose clock-to-QN and setup cost about
# 100 ps more than the DFFHQNx1 mapped here, so the core clock is synthesized with that margin
set_clock_uncertainty -setup 120 [get_clocks clk]

# clock gates instantiated in the RTL
set_dont_touch [get_cells -filter "ref_name =~ ICG*" *]

synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
write_register_record $out_dir/synth_registers.txt
write_netlist $out_dir/synth.v
