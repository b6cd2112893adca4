# the 1.05 GHz grade, the default build and release 1.1's
include = ["signoff/monoceros.limits.toml", "signoff/monoceros_design.toml"]

[files]
synth = "build/monoceros/synth.v"
def = "build/monoceros/final.def"
gds = "build/monoceros/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports are core-clock ports in the functional mode and take the detection and point budgets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.380]

# hand-off views, written by make views from the routed database
[[rebuilt]]
committed = "views/*.lef"
built = "build/monoceros/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/monoceros/views/*.lib"
