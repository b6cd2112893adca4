set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set threads 8

# floorplan
set site asap7sc7p5t
set utilization 0.63
set aspect_ratio 5.0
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

# scan
set scan_cell SDFHx1_ASAP7_75t_L
set lockup_cell DLLx1_ASAP7_75t_L
set scan_buffer BUFx4_ASAP7_75t_L
set scan_chains 8
set chain_balance 0.05
set scan_fanout 32

# placement
set place_density 0.70
set signal_layers M2-M7
set clock_layers M4-M7
