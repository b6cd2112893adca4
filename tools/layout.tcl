# the layout tool's own commands, for the flow's stages, which otherwise keep to OpenROAD's

# timing that foretells sign-off's reading, kept in the database from the tree on
proc signoff_estimate {state} {
  if {$state} { set_signoff_aim } else { set_signoff_aim -off }
}

proc build_clock_trees {buffers root_buffer max_skew max_slew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew -max_slew $max_slew \
    -apply_ndr none
}

proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

proc extract_for_timing {} {
  extract_parasitics -for_timing
}

# repair on extracted wires with routing and extraction after each round; a hold margin of skip leaves
# hold to a session of the fast corner
proc repair_routed {setup_margin hold_margin drc_report} {
  if {$hold_margin eq "skip"} {
    repair_routed_timing -setup_margin $setup_margin -skip_hold -route_args [list -output_drc $drc_report]
  } else {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
      -route_args [list -output_drc $drc_report]
  }
}

# the router's last markers mended; returns how many are left
proc mend_route_markers {} {
  finish_route
}

# opens, dead ends and rings by metal alone; returns their count
proc wiring_faults {} {
  check_wiring
}

proc stream_gds {technology cells allowed_empty output} {
  write_gds -tech $technology -allow_empty $allowed_empty -cells $cells $output
}
