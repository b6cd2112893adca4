set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set threads 8
# speed grade: empty for 1.05 GHz, 1200 for 1.2 GHz
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]

# floorplan
set site asap7sc7p5t
# the outline is frozen with the RTL: the specification's Floorplan section derives it from the cell area after
# scan replacement and the macro area at freeze (26,494.6 um2) at 63% starting utilization, with a 5:1 die
set utilization 0.63
set die_width 471.15
set die_height 94.23
set core_margin 2.16
set channel_width 10.0
set macro_halo_y 1.08
set mouth_depth 5.4
set pin_layers {M4 M6}
set west_ports {clk rst_n s_axis_* test_mode scan_en scan_in* scan_out*}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_pitch 0.54
set m9_pitch 21.28

# scan
set scan_cell SDFHx1_ASAP7_75t_L
set lockup_cell DLLx1_ASAP7_75t_L
set scan_buffer BUFx4_ASAP7_75t_L
set scan_chains 8
set chain_balance 0.05
set scan_fanout 32
set scan_gate_run 4

# placement
set place_density 0.70
set signal_layers M2-M7
set clock_layers M4-M7

# timing for repair from the clock tree on: 1 has it read as the layout's sign-off estimate, 0 as the timer's own
set repair_estimate 1

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 40
set clock_estimate_layer M5
set clock_trunk_layers M6-M7
set setup_margin 20
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_lead 60
set sram_hold_margin 20
set sram_buffer_delay 35
set sram_tap_cost 0.5
set sram_clock_tolerance 15
set port_register_late 15
set port_pull_loads 8
set port_inputs {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready res_ready scan_in*}
set port_outputs {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast res_data* res_valid scan_out*}
