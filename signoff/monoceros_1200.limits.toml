kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0

# core clock, 1.2 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# fabric clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# detections, points and velocity result: the neighbours' shares of the core period, as at 1.05 GHz
[[timing.port]]
name = ["s_axis_*", "m_axis_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# fabric interface
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.100]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# clocks, resets and test ports
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_frame_cycles"
max = 14500

[[goal]]
figure = "bench_turnaround_cycles"
max = 96

# outline, fixed at RTL freeze: 5:1 with the long axis east-west, sized at 63% starting utilization
[[goal]]
figure = "die_area_um2"
max = 44600

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 4.95
max = 5.05
