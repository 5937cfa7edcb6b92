name,figure,value
wfe_lane-base,bench_beats_per_cycle,1
wfe_lane-base,bench_cycles,2368
wfe_lane-base,bench_latency_cycles,11
wfe_lane-base,cell_area_um2,5129.38
wfe_lane-base,core_area_um2,15020.7
wfe_lane-base,die_area_um2,15288.2
wfe_lane-base,excepted_endpoints,0
wfe_lane-base,exceptions,2
wfe_lane-base,hold_slack_ns,0.010857
wfe_lane-base,period_ns,1
wfe_lane-base,power_mw,26.3893
wfe_lane-base,setup_slack_ns,0.096111
wfe_lane-base,synth_cells,26013
wfe_lane-base,timed_endpoints,31610
wfe_lane-base,wire_length_um,241075
wfe_lane-range,bench_beats_per_cycle,1
wfe_lane-range,bench_cycles,2368
wfe_lane-range,bench_latency_cycles,11
wfe_lane-range,bench_range_beats_per_cycle,0.339169
wfe_lane-range,cell_area_um2,5753.18
wfe_lane-range,core_area_um2,15020.7
wfe_lane-range,die_area_um2,15288.2
wfe_lane-range,excepted_endpoints,0
wfe_lane-range,exceptions,2
wfe_lane-range,hold_slack_ns,0.00948
wfe_lane-range,period_ns,1
wfe_lane-range,power_mw,27.584
wfe_lane-range,setup_slack_ns,0.086782
wfe_lane-range,synth_cells,31233
wfe_lane-range,timed_endpoints,31186
wfe_lane-range,wire_length_um,303393
wfe_top-base,bench_beats_per_cycle,1
wfe_top-base,bench_cycles,2368
wfe_top-base,bench_latency_cycles,11
wfe_top-base,cell_area_um2,4481.72
wfe_top-base,core_area_um2,86369.4
wfe_top-base,die_area_um2,152827
wfe_top-base,excepted_endpoints,216
wfe_top-base,exceptions,10
wfe_top-base,hold_slack_ns,0.009432
wfe_top-base,max_delays_ns,1
wfe_top-base,period_ns,1
wfe_top-base,power_mw,229.49
wfe_top-base,setup_slack_ns,0.101448
wfe_top-base,synth_cells,16800
wfe_top-base,timed_endpoints,37021
wfe_top-base,wire_length_um,953769
wfe_top-range,bench_beats_per_cycle,1
wfe_top-range,bench_cycles,2368
wfe_top-range,bench_latency_cycles,11
wfe_top-range,bench_range_beats_per_cycle,0.339169
wfe_top-range,cell_area_um2,4530.43
wfe_top-range,core_area_um2,86369.4
wfe_top-range,die_area_um2,152827
wfe_top-range,excepted_endpoints,216
wfe_top-range,exceptions,10
wfe_top-range,hold_slack_ns,0.009432
wfe_top-range,max_delays_ns,1
wfe_top-range,period_ns,1
wfe_top-range,power_mw,239.374
wfe_top-range,setup_slack_ns,0.063062
wfe_top-range,synth_cells,16800
wfe_top-range,timed_endpoints,37021
wfe_top-range,wire_length_um,954085
