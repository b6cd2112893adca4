source /opt/signoff/sdc.tcl

# speed grades: the core period and the budgets of the core-clock ports, which keep the neighbours' shares
# of the period; the 1.05 GHz grade by default, the 1.2 GHz grade with GRADE=1200 in the environment
# (the flow's make variable and the grade's sign-off configuration set it)
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
switch -- $grade {
  "" {
    set core_period 952
    set core_input_budget 430
    set core_output_budget 380
  }
  1200 {
    set core_period 833
    set core_input_budget 377
    set core_output_budget 333
  }
  default { error "func.sdc: unknown speed grade '$grade'" }
}
set fabric_period 2500

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# functional mode
# test_mode low keeps the reset synchronizers in the reset path, and scan_en low closes the scan muxes and
# leaves the clock gates to their functional enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM's Liberty has only a typical view, so its arcs take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# detections, points and velocity result
set core_ports [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready res_ready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast res_data* res_valid}]
set_input_delay {*}$core_ports -max $core_input_budget $stream_inputs
set_input_delay {*}$core_ports -min 0 $stream_inputs
set_output_delay {*}$core_ports -max $core_output_budget $stream_outputs
set_output_delay {*}$core_ports -min 0 $stream_outputs

# AHB-Lite slave and interrupt
set fabric_ports [at_mean_arrival hclk]
set fabric_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set fabric_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_input_delay {*}$fabric_ports -max 1250 $fabric_inputs
set_input_delay {*}$fabric_ports -min 0 $fabric_inputs
set_output_delay {*}$fabric_ports -max 1100 $fabric_outputs
set_output_delay {*}$fabric_ports -min 0 $fabric_outputs

# resets
# both resets assert asynchronously, so every path from them, through the reset synchronizers to the
# registers and through the gates that clear the handshake outputs, is bounded by the period of the
# reset's own clock and has no hold check
# their input delays count from the clock source, not from the mean arrival, because the bound below
# starts at the port and a tree's latency there would use up most of it
set resets [get_ports {rst_n hresetn}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from $resets

# synchronizers
# a first stage takes a toggle or a level from the other clock, so its input is bounded by one core
# period to keep the bits of a word together, and has no hold check
set first_stages [get_cells *stage1*]
set_max_delay $core_period -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# handshake-qualified data
# a word held for the other clock is taken there only once its handshake has passed a synchronizer, so
# each path from a held register to the other clock is bounded by one period and has no hold check
proc held_registers {clock} {
  set found {}
  foreach cell [all_registers -cells -clock $clock] {
    if {[string match *held_* [get_full_name $cell]]} { lappend found $cell }
  }
  return $found
}
set_max_delay $core_period -ignore_clock_latency -from [held_registers hclk] -to [get_clocks clk]
set_false_path -hold -from [held_registers hclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [held_registers clk] -to [get_clocks hclk]
set_false_path -hold -from [held_registers clk] -to [get_clocks hclk]

# scan chains
# the scan ports are core-clock ports, so they take the detection and point budgets
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_ports -max $core_input_budget $scan_inputs
set_input_delay {*}$core_ports -min 0 $scan_inputs
set_output_delay {*}$core_ports -max $core_output_budget $scan_outputs
set_output_delay {*}$core_ports -min 0 $scan_outputs
# with scan_en low every scan flop takes D, so a path into SI carries no data here, and where a chain
# passes between the clocks it is a crossing; every such path from a register is bounded by one core
# period and keeps its hold check, but for the lockup latches, whose hold the shift mode times with both
# clocks in phase, while scan_in keeps its port budget
set_max_delay $core_period -ignore_clock_latency -from [all_registers] -to [get_pins */SI]
set_false_path -hold -from [get_cells scan_lockup_*]
