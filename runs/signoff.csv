name,figure,value
pcu,bench_lanes,3
pcu,bench_latency_cycles,16637
pcu,bench_segment_cycles,16382
pcu,bench_sounding_cycles,16382
pcu,cell_area_um2,17549.4
pcu,core_area_um2,45526
pcu,die_area_um2,47414.6
pcu,excepted_endpoints,16
pcu,exceptions,6
pcu,hold_slack_ns,-0.0148
pcu,max_delays_ns,0.47
pcu,period_ns,0.941176
pcu,power_mw,93.8405
pcu,segment_lane_cycles,49146
pcu,setup_slack_ns,-0.000315
pcu,synth_cells,135850
pcu,timed_endpoints,56740
pcu,wire_length_um,743032
