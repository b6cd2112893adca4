source /opt/signoff/sdc.tcl

set shift_period 10000

# core clock
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan shift
# test_mode high takes the reset synchronizers out of the reset path and opens the clock gates' test
# enables with scan_en, which selects SI on every scan flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# scan ports
# every chain starts and ends on the core clock
set core_ports [at_mean_arrival clk]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_ports -max 2000 $scan_inputs
set_input_delay {*}$core_ports -min 0 $scan_inputs
set_output_delay {*}$core_ports -max 2000 $scan_outputs
set_output_delay {*}$core_ports -min 0 $scan_outputs

# functional ports
set fabric_ports [at_mean_arrival hclk]
set core_inputs [get_ports {rst_n s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready res_ready}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast res_data* res_valid}]
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set fabric_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_input_delay {*}$core_ports -max 2000 $core_inputs
set_input_delay {*}$core_ports -min 0 $core_inputs
set_output_delay {*}$core_ports -max 2000 $core_outputs
set_output_delay {*}$core_ports -min 0 $core_outputs
set_input_delay {*}$fabric_ports -max 2000 $fabric_inputs
set_input_delay {*}$fabric_ports -min 0 $fabric_inputs
set_output_delay {*}$fabric_ports -max 2000 $fabric_outputs
set_output_delay {*}$fabric_ports -min 0 $fabric_outputs

# resets
# the resets stay asynchronous in shift, where the bypass hands them straight to the registers, so every
# path from them is bounded by one shift period and has no hold check
set resets [get_ports {rst_n hresetn}]
set_max_delay $shift_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# synchronizers
# a first stage is no scan flop and still takes a toggle or a level from the other clock, so its input is
# bounded by one period and has no hold check
set first_stages [get_cells *stage1*]
set_max_delay $shift_period -ignore_clock_latency -to $first_stages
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
set_max_delay $shift_period -ignore_clock_latency -from [held_registers hclk] -to [get_clocks clk]
set_false_path -hold -from [held_registers hclk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [held_registers clk] -to [get_clocks hclk]
set_false_path -hold -from [held_registers clk] -to [get_clocks hclk]
