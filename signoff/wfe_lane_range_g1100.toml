include = "signoff/wfe_lane_g1100.limits.toml"
name = "wfe_lane_g1100-$rev"
design = "designs/wfe_lane_range.json"

[vars]
rev = "range"
layout = "build/lane_range_g1100"
power_run = "test=workload +period_ns=0.909"

# layout: the folder of the final layout, which a metal-only change gives as its own
[files]
synth = "build/lane_range_g1100/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The range lane is laid out on the base lane's database after its power grid, so its outline and
# pins are those of the base revision's final layout.
[frozen]
start = "build/lane_g1100/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the range revision keeps the base lane's outline and pins, which the top's floorplan and the eight copies rely on"

[[mode]]
name = "func"
sdc = ["constraints/wfe_lane_g1100.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/wfe_lane_g1100.sdc"]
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

# lane port budgets of the 1.1 GHz grade: the top's wires and registers take 0.6 ns ahead of an input and
# 0.62 ns after an output of each 0.909 ns cycle; for hold, an input counts on the least delay that the top
# gives it (0 to 30 ps, the SDC's table), which the entries after the first lower to 0 where the top gives none
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.030, 0.6]
output_ns = [0.0, 0.62]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["bc_part_start*"]
modes = ["func"]
input_ns = [0.025, 0.6]

[[timing.port]]
name = ["bc_row_valid*", "bc_valid"]
modes = ["func"]
input_ns = [0.010, 0.6]

[[timing.port]]
name = ["bc_peer_start*", "bc_config"]
modes = ["func"]
input_ns = [0.005, 0.6]

[[timing.port]]
name = ["bc_key*", "bc_value*", "bc_last", "res_ready", "rst_n", "lane_id*", "scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.6]

# in scan shift the same least delays hold, since the top's wires are the same
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.030, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["bc_part_start*"]
modes = ["shift"]
input_ns = [0.025, 2.0]

[[timing.port]]
name = ["bc_row_valid*", "bc_valid"]
modes = ["shift"]
input_ns = [0.010, 2.0]

[[timing.port]]
name = ["bc_peer_start*", "bc_config"]
modes = ["shift"]
input_ns = [0.005, 2.0]

[[timing.port]]
name = ["bc_key*", "bc_value*", "bc_last", "res_ready", "rst_n", "lane_id*", "scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.0]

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
max = 34.0
