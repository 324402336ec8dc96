name,figure,value
sre_channel,bench_lane_cycles_lost,0
sre_channel,bench_rebuild_close_latency,1125
sre_channel,bench_rebuild_cycles,788
sre_channel,bench_throughput_mb_per_s,25600
sre_channel,bench_unmasked_events_lost,0
sre_channel,cell_area_um2,2851.69
sre_channel,core_area_um2,7053.51
sre_channel,die_area_um2,7442.97
sre_channel,excepted_endpoints,180
sre_channel,exceptions,16
sre_channel,hold_slack_ns,0.013024
sre_channel,max_delays_ns,0.9
sre_channel,period_ns,0.941
sre_channel,power_mw,12.9121
sre_channel,setup_slack_ns,0.123485
sre_channel,synth_cells,13811
sre_channel,timed_endpoints,17298
sre_channel,wire_length_um,116809
sre_top,bench_lane_cycles_lost,0
sre_top,bench_rebuild_close_latency,1125
sre_top,bench_rebuild_cycles,788
sre_top,bench_throughput_mb_per_s,25600
sre_top,bench_unmasked_events_lost,0
sre_top,cell_area_um2,6144.26
sre_top,core_area_um2,106941
sre_top,die_area_um2,110249
sre_top,excepted_endpoints,54
sre_top,exceptions,13
sre_top,hold_slack_ns,0.013274
sre_top,max_delays_ns,0.9
sre_top,period_ns,0.941
sre_top,power_mw,117.239
sre_top,setup_slack_ns,0.039778
sre_top,synth_cells,24529
sre_top,timed_endpoints,40354
sre_top,wire_length_um,918966
sre_top_eco,bench_discard_mask_mismatches,0
sre_top_eco,bench_lane_cycles_lost,0
sre_top_eco,bench_rebuild_close_latency,1125
sre_top_eco,bench_rebuild_cycles,788
sre_top_eco,bench_throughput_mb_per_s,25600
sre_top_eco,bench_unmasked_events_lost,0
sre_top_eco,cell_area_um2,6144.26
sre_top_eco,core_area_um2,106941
sre_top_eco,die_area_um2,110249
sre_top_eco,excepted_endpoints,54
sre_top_eco,exceptions,13
sre_top_eco,hold_slack_ns,0.013274
sre_top_eco,max_delays_ns,0.9
sre_top_eco,period_ns,0.941
sre_top_eco,power_mw,117.239
sre_top_eco,setup_slack_ns,0.039459
sre_top_eco,synth_cells,24502
sre_top_eco,timed_endpoints,40356
sre_top_eco,wire_length_um,919109
