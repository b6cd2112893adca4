set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/corners.tcl
source $flow/route_settings.tcl
set_thread_count $threads
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

global_route -congestion_report_file $build/grt_congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin

# leakage
# cells with slack to spare go back to slower and smaller variants, because the SLVT cells that setup
# repair chose decide the idle power
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

write_db $build/grt.odb
write_def $build/grt.def

# timing on the global routes
estimate_parasitics -global_routing
set report $build/grt_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report
puts [exec cat $report]
