set flow [file dirname [info script]]
source $flow/settings.tcl
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

set corner $::env(PATHS_CORNER)
set check $::env(PATHS_CHECK)
set database $build/final.odb
set parasitics $build/final.spef
foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    puts "FAIL paths report: no $file"
    exit 1
  }
}

# libraries of one corner
set liberty $platform/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty $liberty/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  read_liberty $liberty/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $liberty/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $liberty/fakeram_256x64.lib
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $parasitics

# five worst paths to distinct endpoints, with every pin, its slew, load and fanout
report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 \
  -fields {input_pins slew cap fanout} -digits 1 -sort_by_slack
