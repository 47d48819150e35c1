name,figure,value
pcu,bench_lanes,3
pcu,bench_latency_cycles,16637
pcu,bench_segment_cycles,16382
pcu,bench_sounding_cycles,16382
pcu,cell_area_um2,17579.7
pcu,core_area_um2,45307.6
pcu,die_area_um2,47192.5
pcu,excepted_endpoints,16
pcu,exceptions,6
pcu,hold_slack_ns,0.007398
pcu,max_delays_ns,0.47
pcu,period_ns,0.941176
pcu,power_mw,94.3925
pcu,segment_lane_cycles,49146
pcu,setup_slack_ns,0.03135
pcu,synth_cells,137454
pcu,timed_endpoints,57758
pcu,wire_length_um,729149
