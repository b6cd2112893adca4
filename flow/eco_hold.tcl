set flow [file dirname [info script]]
source $flow/settings.tcl
source [file join $flow .. tools layout.tcl]
set session_corners {fast}
source $flow/corners.tcl
source $flow/route_settings.tcl
set_thread_count $threads
read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# last hold misses at the fast corner alone, on extracted wires, with the timer's own reading
signoff_estimate 0
extract_for_timing
set report $build/eco_hold_timing.rpt
report_worst_slack -min -digits 1 > $report

# hold cells
# a hold buffer serves by its delay alone, so repair takes the library's RVT delay cells, which give about
# three times the delay of the smallest RVT buffer at the fast corner for 1.4 times its area and leak least;
# the fractional-drive rule of the other stages is for long nets, and these drive one short net
set_dont_use [get_lib_cells BUF*]
unset_dont_use [get_lib_cells HB*_ASAP7_75t_R]
# a hold cell on a port net delays every path from the port, so at the 1.2 GHz grade, where the repair
# at the fast corner alone took the detection inputs 15 ps past their budget at SS in run r41, the port nets
# take none and the repair pads the short branches behind the port buffers
if {$hold_free_port_nets} { set_dont_touch [get_nets -of_objects [get_ports $port_inputs]] }
repair_routed $eco_setup_margin $eco_hold_margin $build/eco_hold_drc.rpt
set markers [mend_route_markers]
puts "eco_hold: $markers router markers left"

write_db $build/eco_hold.odb
write_def $build/eco_hold.def

extract_for_timing
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report
puts [exec cat $report]
