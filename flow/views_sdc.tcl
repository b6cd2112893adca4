set flow [file dirname [info script]]
source $flow/settings.tcl
source [file join $flow .. tools layout.tcl]
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

set mode $::env(VIEW_MODE)
set views $build/views

# libraries at SS
# the port budgets name the register nearest the mean clock arrival, which is chosen at the slow corner
set liberty $platform/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty $liberty/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz
  }
  read_liberty $liberty/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $liberty/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $liberty/fakeram_256x64.lib
read_db $build/final.odb
signoff_estimate 0
read_spef $build/final.spef

# constraints of the mode, written out whole
set ::clock_tree_built 1
read_sdc [file join $flow .. constraints $mode.sdc]
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
write_sdc -digits 4 $views/monoceros_$mode.sdc
