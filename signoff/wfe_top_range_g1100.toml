include = ["signoff/wfe_top_g1100.limits.toml", "flow/top/bump_sources.toml"]
name = "wfe_top_g1100-$rev"
design = "designs/wfe_top_range.json"

[vars]
rev = "range"
power_run = "test=workload +period_ns=0.909"
# the lane run whose power every lane copy counts with
lane_report = "build/signoff/wfe_lane_g1100-$rev/report.json"

[files]
synth = "build/top_g1100/synth.v"
def = "build/top_range_g1100/final.def"
gds = "build/top_range_g1100/final.gds"

# In the 1.1 GHz grade the range top places, sizes and routes its own standard cells on the base top's
# floorplan and power grid, with the range lanes' views: its outline, pins, lanes and grid are the base top's.
[frozen]
start = "build/top_g1100/final.def"
keep = ["pins", "pin_order", "outline"]
# The power grid's layers above the top's signal routing (M7 at most): the straps on M8 and M9 and the vias of
# V7 and V8 carry only the grid and the bump feeds. This level starts from the 1.1 GHz base top's final DEF (the
# start above), so these layers are compared with that top's. The 1.1 GHz base top's own [frozen] table compares
# the same layers with the 1.0 GHz base top's, and the whole sign-off passes only when both comparisons pass, so
# the grid here is held to the 1.0 GHz base top's through the 1.1 GHz base top's. M7 and the layers below carry
# signal wires too, which this level routes anew, and stay out; the grid there and the lanes' places are
# compared by the project's floorplan check.
layers = ["V7", "M8", "V8", "M9"]
reason = "the top's RTL, floorplan, power grid and budgets do not change with the range lanes; the grid's layers above the signal routing (V7, M8, V8, M9) are compared here with the 1.1 GHz base top's, which its own sign-off holds to the 1.0 GHz base top's, and those below by the project's floorplan check"

[[mode]]
name = "func"
sdc = ["constraints/wfe_top_g1100.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/wfe_top_g1100.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "wfe_lane"
lef = "build/lane_range_g1100/wfe_lane.lef"
gds = "build/lane_range_g1100/final.gds"
lib = { slow = "build/lane_range_g1100/wfe_lane_ss.lib", typical = "build/lane_range_g1100/wfe_lane_tt.lib", fast = "build/lane_range_g1100/wfe_lane_ff.lib" }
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

# the top's outline stays that of the base revision
[[goal]]
figure = "die_width_um"
min = 478.872
max = 478.872

[[goal]]
figure = "die_height_um"
min = 319.14
max = 319.14

[power]
workload = "$power_run"

# power in the workload run, since the frame-buffer macros are clocked only when used
[[goal]]
figure = "power_mw"
max = 290.0
