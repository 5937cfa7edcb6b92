include = "signoff/wfe_lane.limits.toml"
name = "wfe_lane-$rev"
design = "designs/wfe_lane_range.json"

[vars]
rev = "range"
layout = "build/lane_range"
power_run = "test=workload"

# layout: the folder of the final layout, which a metal-only change gives as its own
[files]
synth = "build/lane_range/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The range lane is laid out on the base lane's database after its power grid, so its outline and
# pins are those of the base revision's final layout.
[frozen]
start = "build/lane/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the range revision keeps the base lane's outline and pins, which the top's floorplan and the eight copies rely on"

[[mode]]
name = "func"
sdc = ["constraints/wfe_lane.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/wfe_lane.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# scan is stitched in layout; the RTL carries the ports with outputs tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the import of the base floorplan and stitched by location after global placement"

# lane port budgets: the top's wires and registers take about 0.6 ns of each cycle
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# the outline was sized at RTL freeze for the range logic at 55% utilization
[[goal]]
figure = "utilisation_pct"
max = 55.0

[[goal]]
figure = "die_width_um"
min = 110.808
max = 110.808

[[goal]]
figure = "die_height_um"
min = 137.97
max = 137.97

[power]
workload = "$power_run"

# power in the workload run, since the frame-buffer macros are clocked only when used
[[goal]]
figure = "power_mw"
max = 50.0
