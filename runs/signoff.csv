name,figure,value
wfe_lane-base,bench_beats_per_cycle,1
wfe_lane-base,bench_cycles,2368
wfe_lane-base,bench_latency_cycles,11
wfe_lane-base,cell_area_um2,5169.85
wfe_lane-base,core_area_um2,15020.7
wfe_lane-base,die_area_um2,15288.2
wfe_lane-base,excepted_endpoints,0
wfe_lane-base,exceptions,2
wfe_lane-base,hold_slack_ns,0.008662
wfe_lane-base,period_ns,1
wfe_lane-base,power_mw,26.3231
wfe_lane-base,setup_slack_ns,0.093953
wfe_lane-base,synth_cells,26013
wfe_lane-base,timed_endpoints,31610
wfe_lane-base,wire_length_um,242438
wfe_lane-range,bench_beats_per_cycle,1
wfe_lane-range,bench_cycles,2368
wfe_lane-range,bench_latency_cycles,11
wfe_lane-range,bench_range_beats_per_cycle,0.339169
wfe_lane-range,cell_area_um2,5861.55
wfe_lane-range,core_area_um2,15020.7
wfe_lane-range,die_area_um2,15288.2
wfe_lane-range,excepted_endpoints,0
wfe_lane-range,exceptions,2
wfe_lane-range,hold_slack_ns,0.010902
wfe_lane-range,period_ns,1
wfe_lane-range,power_mw,27.8599
wfe_lane-range,setup_slack_ns,0.097459
wfe_lane-range,synth_cells,31233
wfe_lane-range,timed_endpoints,31186
wfe_lane-range,wire_length_um,304394
wfe_lane_g1100-base,bench_beats_per_cycle,1
wfe_lane_g1100-base,bench_cycles,2368
wfe_lane_g1100-base,bench_latency_cycles,11
wfe_lane_g1100-base,cell_area_um2,5229.67
wfe_lane_g1100-base,core_area_um2,15020.7
wfe_lane_g1100-base,die_area_um2,15288.2
wfe_lane_g1100-base,excepted_endpoints,0
wfe_lane_g1100-base,exceptions,2
wfe_lane_g1100-base,hold_slack_ns,0.010938
wfe_lane_g1100-base,period_ns,0.909
wfe_lane_g1100-base,power_mw,28.1599
wfe_lane_g1100-base,setup_slack_ns,0.008899
wfe_lane_g1100-base,synth_cells,26219
wfe_lane_g1100-base,timed_endpoints,31610
wfe_lane_g1100-base,wire_length_um,249304
wfe_lane_g1100-range,bench_beats_per_cycle,1
wfe_lane_g1100-range,bench_cycles,2368
wfe_lane_g1100-range,bench_latency_cycles,11
wfe_lane_g1100-range,bench_range_beats_per_cycle,0.339169
wfe_lane_g1100-range,cell_area_um2,5908.34
wfe_lane_g1100-range,core_area_um2,15020.7
wfe_lane_g1100-range,die_area_um2,15288.2
wfe_lane_g1100-range,excepted_endpoints,0
wfe_lane_g1100-range,exceptions,2
wfe_lane_g1100-range,hold_slack_ns,0.008737
wfe_lane_g1100-range,period_ns,0.909
wfe_lane_g1100-range,power_mw,29.6566
wfe_lane_g1100-range,setup_slack_ns,0.025331
wfe_lane_g1100-range,synth_cells,31759
wfe_lane_g1100-range,timed_endpoints,31186
wfe_lane_g1100-range,wire_length_um,310821
wfe_top-base,bench_beats_per_cycle,1
wfe_top-base,bench_cycles,2368
wfe_top-base,bench_latency_cycles,11
wfe_top-base,cell_area_um2,4521.59
wfe_top-base,core_area_um2,86369.4
wfe_top-base,die_area_um2,152827
wfe_top-base,excepted_endpoints,216
wfe_top-base,exceptions,10
wfe_top-base,hold_slack_ns,0.009462
wfe_top-base,max_delays_ns,1
wfe_top-base,period_ns,1
wfe_top-base,power_mw,229.181
wfe_top-base,setup_slack_ns,0.123902
wfe_top-base,synth_cells,16797
wfe_top-base,timed_endpoints,37021
wfe_top-base,wire_length_um,956566
wfe_top-range,bench_beats_per_cycle,1
wfe_top-range,bench_cycles,2368
wfe_top-range,bench_latency_cycles,11
wfe_top-range,bench_range_beats_per_cycle,0.339169
wfe_top-range,cell_area_um2,4603.78
wfe_top-range,core_area_um2,86369.4
wfe_top-range,die_area_um2,152827
wfe_top-range,excepted_endpoints,216
wfe_top-range,exceptions,10
wfe_top-range,hold_slack_ns,0.009069
wfe_top-range,max_delays_ns,1
wfe_top-range,period_ns,1
wfe_top-range,power_mw,241.318
wfe_top-range,setup_slack_ns,0.081833
wfe_top-range,synth_cells,16797
wfe_top-range,timed_endpoints,37021
wfe_top-range,wire_length_um,946735
wfe_top_g1100-base,bench_beats_per_cycle,1
wfe_top_g1100-base,bench_cycles,2368
wfe_top_g1100-base,bench_latency_cycles,11
wfe_top_g1100-base,cell_area_um2,4488.85
wfe_top_g1100-base,core_area_um2,86369.4
wfe_top_g1100-base,die_area_um2,152827
wfe_top_g1100-base,excepted_endpoints,216
wfe_top_g1100-base,exceptions,10
wfe_top_g1100-base,hold_slack_ns,0.008936
wfe_top_g1100-base,max_delays_ns,0.909
wfe_top_g1100-base,period_ns,0.909
wfe_top_g1100-base,power_mw,245.494
wfe_top_g1100-base,setup_slack_ns,0.055267
wfe_top_g1100-base,synth_cells,16806
wfe_top_g1100-base,timed_endpoints,37021
wfe_top_g1100-base,wire_length_um,944250
wfe_top_g1100-range,bench_beats_per_cycle,1
wfe_top_g1100-range,bench_cycles,2368
wfe_top_g1100-range,bench_latency_cycles,11
wfe_top_g1100-range,bench_range_beats_per_cycle,0.339169
wfe_top_g1100-range,cell_area_um2,4583.79
wfe_top_g1100-range,core_area_um2,86369.4
wfe_top_g1100-range,die_area_um2,152827
wfe_top_g1100-range,excepted_endpoints,216
wfe_top_g1100-range,exceptions,10
wfe_top_g1100-range,hold_slack_ns,0.0096
wfe_top_g1100-range,max_delays_ns,0.909
wfe_top_g1100-range,period_ns,0.909
wfe_top_g1100-range,power_mw,257.78
wfe_top_g1100-range,setup_slack_ns,0.04884
wfe_top_g1100-range,synth_cells,16806
wfe_top_g1100-range,timed_endpoints,37021
wfe_top_g1100-range,wire_length_um,957873
