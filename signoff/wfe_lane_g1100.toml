include = "signoff/wfe_lane_g1100.limits.toml"
name = "wfe_lane_g1100-$rev"
design = "designs/wfe_lane.json"

[vars]
rev = "base"
power_run = "test=workload +period_ns=0.909"

[files]
synth = "build/lane_g1100/synth.v"
def = "build/lane_g1100/final.def"
gds = "build/lane_g1100/final.gds"

# The grade keeps the 1.0 GHz grade's outline and pins, which the top's floorplan and the eight copies rely on.
[frozen]
start = "build/lane/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.1 GHz grade is the 1.0 GHz grade's lane on the same outline and pins"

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
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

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

[power]
workload = "$power_run"

# power in the workload run, since the frame-buffer macros are clocked only when used
[[goal]]
figure = "power_mw"
max = 32.0
