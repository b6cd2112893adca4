set flow [file dirname [info script]]
source $flow/settings.tcl
source [file join $flow .. tools layout.tcl]
set session_corners {fast}
source $flow/corners.tcl
source $flow/route_settings.tcl
set_thread_count $threads
read_db $build/grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# hold, once, on the global routes at the fast corner alone
# the timer's own reading is the one that sign-off makes, so the layout's sign-off estimate stays off; the
# margin covers what the global routes read better than the extracted wires
signoff_estimate 0
global_route -congestion_report_file $build/hold_congestion.rpt

# earlier hold buffers out
# the tree stage's setup repair pads hold on its own, under the estimate, so its buffers come out and this
# stage repairs what the fast corner needs
set block [ord::get_db_block]
global_route -start_incremental
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { continue }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} { continue }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads { $iterm disconnect }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads { $iterm connect $input }
  incr removed
}
global_route -end_incremental
puts "hold: $removed hold buffers of earlier stages removed"
estimate_parasitics -global_routing
set report $build/hold_timing.rpt
report_worst_slack -min -digits 1 > $report

# hold cells
# a hold buffer serves by its delay alone, so repair takes the library's smallest RVT delay cell, which leaks
# least; the fractional-drive rule of the other stages is for long nets, and these drive one short net
# the larger delay cells give 45 ps at FF in one step and 104 ps at SS, and in run r32 one of them before a
# stream input's port buffer took the detection inputs' model 2.6 ps past their budget
set_dont_use [get_lib_cells BUF*]
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_R]

# a delay cell drives weakly, so it may drive a short net alone: the repair keeps the slews that it makes at
# the fast corner under hold_cell_slew, about 100 ps at SS for these cells; on run r23 an unbounded one drove
# a 12.8 fF net with a 293 ps slew at SS and took 330 ps from a late path
set_max_transition $hold_cell_slew [current_design]
# a hold cell on a port net delays every path from the port, so at the 1.2 GHz grade, where the repair
# at the fast corner alone took the detection inputs 15 ps past their budget at SS in run r41, the port nets
# take none and the repair pads the short branches behind the port buffers
# their buffers stay as they are too: the ECO's hold repair made port buffers the weakest delay cell, whose
# wire to the logic read 0.324 ns of slew at SS in run r47's sign-off and 0.435 ns in run r52
if {$hold_free_port_nets} {
  set port_nets [get_nets -of_objects [get_ports $port_inputs]]
  set_dont_touch $port_nets
  set_dont_touch [get_cells -of_objects [get_pins -of_objects $port_nets -filter "direction == input"]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_stage_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

write_db $build/hold.odb
write_def $build/hold.def

estimate_parasitics -global_routing
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report
puts [exec cat $report]
