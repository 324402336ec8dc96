name,figure,value
sre_channel,bench_lane_cycles_lost,0
sre_channel,bench_rebuild_cycles,815
sre_channel,bench_throughput_mb_per_s,25600
sre_channel,cell_area_um2,3094.77
sre_channel,core_area_um2,7506.31
sre_channel,die_area_um2,7907.9
sre_channel,excepted_endpoints,3966
sre_channel,exceptions,15
sre_channel,hold_slack_ns,0.019258
sre_channel,max_delays_ns,0.9
sre_channel,period_ns,0.941
sre_channel,power_mw,16.4161
sre_channel,setup_slack_ns,0.071336
sre_channel,synth_cells,15450
sre_channel,timed_endpoints,17391
sre_channel,wire_length_um,148555
