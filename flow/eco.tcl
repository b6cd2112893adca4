set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/corners.tcl
source $flow/route_settings.tcl
set_thread_count $threads
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# last setup, hold and limit misses, repaired on extracted wires and routed again
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $hold_margin \
  -route_args [list -output_drc $build/eco_drc.rpt]
set markers [finish_route]
puts "eco: $markers router markers left"

write_db $build/eco.odb
write_def $build/eco.def

extract_parasitics -for_timing
set report $build/eco_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1 >> $report
puts [exec cat $report]
