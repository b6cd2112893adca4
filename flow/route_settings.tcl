# global routing
set layer_adjustment 0.25
set route_setup_margin 10

# routed repair
set eco_setup_margin 5
