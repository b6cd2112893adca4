# global routing
set layer_adjustment 0.25
set route_setup_margin 10
set recover_setup_margin 25

# hold, repaired once at the fast corner alone on the global routes
# on run r21 the global routes read hold at the endpoints within 3.3 ps of the extracted wires for 99 in 100,
# and sign-off read r19 0.5 ps below the extraction
set hold_stage_margin 5
set hold_cell_slew 40
# the 1.2 GHz grade's stream inputs keep their port nets free of hold cells
set hold_free_port_nets [expr {$grade eq "1200"}]

# routed repair
# rounds of port-register correction on the extracted wires; a gated group moves one buffer level a round
set port_register_rounds 6
set eco_setup_margin 5
set eco_hold_margin 1
# at the 1.2 GHz grade, hold cells that leave this much hold slack beyond their own delay at the fast corner
# come out before the last hold repair, which then keeps 5 ps, because the threshold-voltage stage after it
# took the hold of run r46's input registers from 2.2 to 0.1 ps
set hold_trim [expr {$grade eq "1200"}]
set hold_trim_margin 5
if {$hold_trim} { set eco_hold_margin 5 }

# threshold voltages after routing
# setup slack, in ps, above which SLVT cells try their LVT twin, batch by batch, and the slack that they keep
set vt_swap_thresholds {300 200 140 100 70 50 35}
set vt_slack_floor 25
# the 1.2 GHz grade keeps 15 ps, because its SLVT cells on paths with 15 to 35 ps to spare took its idle
# power past 14% of the full load in run r39
if {$grade eq "1200"} {
  set vt_swap_thresholds {300 200 140 100 70 50 35 25}
  set vt_slack_floor 15
}
set vt_swap_parts 4
# the libraries' max_transition, in ps, and the share of it from which a driver takes its faster twin
set slew_limit 320
set vt_slew_share 0.9
