# wfe_top, 1.1 GHz grade: the same engine on the same floorplan, timed at 909 ps; the neighbours keep their delays in ns
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# ingress: the column scanner abuts the south edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# results: the result writer sits across the spine
[[timing.port]]
name = ["m*_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# scan shift: every port against the tester's clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# one beat of four rows accepted in every cycle of the sustained workload
[[goal]]
figure = "bench_beats_per_cycle"
min = 1.0

# input beat to its results at the pins, ROWS frames ending at the current row
[[goal]]
figure = "bench_max_latency_cycles"
max = 15

# outline fixed at RTL freeze: 478.872 x 319.14 um, from the lane outline, 11.88 um channels and the south strip
[[goal]]
figure = "die_area_um2"
max = 152830
