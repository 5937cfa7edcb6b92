include = ["signoff/wfe_top.limits.toml", "flow/top/bump_sources.toml"]
name = "wfe_top-$rev"
design = "designs/wfe_top.json"

[vars]
rev = "base"
power_run = "test=workload"
# the lane run whose power every lane copy counts with
lane_report = "build/signoff/wfe_lane-$rev/report.json"
# the folder of the final layout, which a metal-only change gives as its own
layout = "build/top"

[files]
synth = "build/top/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wfe_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/wfe_top.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "wfe_lane"
lef = "build/lane/wfe_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/wfe_lane_ss.lib", typical = "build/lane/wfe_lane_tt.lib", fast = "build/lane/wfe_lane_ff.lib" }
report = "$lane_report"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# rst_n asserts asynchronously into the reset synchronizer's two flops and nothing else; their output, released on
# the muxed clock, feeds only the reset registers of u_reset, which gate s_axis_tready and every tvalid at the pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stages"]
modes = ["func"]
reason = "an outside pin; assertion is asynchronous and the release passes two synchronizer stages"

# the scan inputs carry data only while scan_en is 1; in the functional mode the scan flops take their D inputs
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan_in is read only in shift mode; scan_en is held at 0 in the functional mode"

[power]
workload = "$power_run"

# power in the workload run, since the frame-buffer macros are clocked only when used
[[goal]]
figure = "power_mw"
max = 405.0
