# global routing
set layer_adjustment 0.25
set route_setup_margin 10
set recover_setup_margin 25

# routed repair
set eco_setup_margin 5
