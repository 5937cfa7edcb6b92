# wfe_lane, 1.1 GHz grade: the same lane on the same outline, pins and macro placement, timed at 909 ps
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeregfile_128x64 = 1.2 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze: 110.808 x 137.97 um, 55% utilization with the range revision's logic
[[goal]]
figure = "die_area_um2"
max = 15290
