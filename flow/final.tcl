set flow [file dirname [info script]]
source $flow/settings.tcl
source [file join $flow .. tools layout.tcl]
source $flow/corners.tcl
source $flow/route_settings.tcl
set_thread_count $threads
read_db $build/vt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

# fill
# plain fillers of each threshold voltage, whose implant must match the row's, and no decap cells, which
# can break spacing to the wires after routing
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# checks of the routed database
set wiring_faults [wiring_faults]
drt::check_drc -output_file $build/final_drc.rpt
puts "final: $wiring_faults wiring faults"

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# parasitics and the layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
stream_gds $platform/KLayout/asap7.lyt [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds] {fakeram.*} \
  $build/final.gds

# timing of the final database at both corners, without the layout's sign-off estimate
signoff_estimate 0
read_spef $build/final.spef
set report $build/final_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1 >> $report
puts [exec cat $report]
