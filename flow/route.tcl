set flow [file dirname [info script]]
source $flow/settings.tcl
source [file join $flow .. tools layout.tcl]
source $flow/corners.tcl
source $flow/route_settings.tcl
set_thread_count $threads
read_db $build/hold.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build/route_drc.rpt -verbose 1

write_db $build/route.odb
write_def $build/route.def

# timing on extracted wires
extract_for_timing
set report $build/route_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1 >> $report
puts [exec cat $report]
