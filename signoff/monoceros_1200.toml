# the 1.2 GHz grade: the same RTL, outline and pins, closed at a 0.833 ns core period; the constraints take
# the grade from GRADE, and its build folder is build/monoceros_1200
include = ["signoff/monoceros_1200.limits.toml", "signoff/monoceros_design.toml"]

[files]
synth = "build/monoceros_1200/synth.v"
def = "build/monoceros_1200/final.def"
gds = "build/monoceros_1200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "1200" }

# the workload whose activity gives the power runs the bench's core clock at the grade's period
[power]
workload = "test=workload +period_ns=0.833"

# scan ports are core-clock ports in the functional mode and take the detection and point budgets, which
# keep the neighbours' shares of the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.333]

# hand-off views of the grade, written by make views GRADE=1200 and committed in views/1200
[[rebuilt]]
committed = "views/1200/*.lef"
built = "build/monoceros_1200/views/*.lef"

[[rebuilt]]
committed = "views/1200/*.lib"
built = "build/monoceros_1200/views/*.lib"
