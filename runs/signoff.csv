name,figure,value
sre_channel,bench_discard_mask_mismatches,0
sre_channel,bench_lane_cycles_lost,0
sre_channel,bench_rebuild_close_latency,1125
sre_channel,bench_rebuild_cycles,788
sre_channel,bench_throughput_mb_per_s,25600
sre_channel,bench_unmasked_events_lost,0
sre_channel,cell_area_um2,2897.15
sre_channel,core_area_um2,7056.72
sre_channel,die_area_um2,7446.3
sre_channel,excepted_endpoints,180
sre_channel,exceptions,16
sre_channel,hold_slack_ns,0.008775
sre_channel,max_delays_ns,0.9
sre_channel,period_ns,0.941
sre_channel,power_mw,13.6013
sre_channel,setup_slack_ns,0.149671
sre_channel,synth_cells,13878
sre_channel,timed_endpoints,17298
sre_channel,wire_length_um,120285
sre_channel_1200,bench_discard_mask_mismatches,0
sre_channel_1200,bench_lane_cycles_lost,0
sre_channel_1200,bench_rebuild_close_latency,1124
sre_channel_1200,bench_rebuild_cycles,822
sre_channel_1200,bench_throughput_mb_per_s,25600
sre_channel_1200,bench_unmasked_events_lost,0
sre_channel_1200,cell_area_um2,2897.15
sre_channel_1200,core_area_um2,7056.72
sre_channel_1200,die_area_um2,7446.3
sre_channel_1200,excepted_endpoints,180
sre_channel_1200,exceptions,16
sre_channel_1200,hold_slack_ns,0.008775
sre_channel_1200,max_delays_ns,0.9
sre_channel_1200,period_ns,0.833
sre_channel_1200,power_mw,14.0255
sre_channel_1200,setup_slack_ns,0.064332
sre_channel_1200,synth_cells,13878
sre_channel_1200,timed_endpoints,17298
sre_channel_1200,wire_length_um,120285
sre_top,bench_discard_mask_mismatches,0
sre_top,bench_lane_cycles_lost,0
sre_top,bench_rebuild_close_latency,1125
sre_top,bench_rebuild_cycles,788
sre_top,bench_throughput_mb_per_s,25600
sre_top,bench_unmasked_events_lost,0
sre_top,cell_area_um2,7034.49
sre_top,core_area_um2,106941
sre_top,die_area_um2,110249
sre_top,excepted_endpoints,54
sre_top,exceptions,13
sre_top,hold_slack_ns,0.015832
sre_top,max_delays_ns,0.9
sre_top,period_ns,0.941
sre_top,power_mw,123.164
sre_top,setup_slack_ns,0.108091
sre_top,synth_cells,27724
sre_top,timed_endpoints,44667
sre_top,wire_length_um,931211
sre_top_1200,bench_discard_mask_mismatches,0
sre_top_1200,bench_lane_cycles_lost,0
sre_top_1200,bench_rebuild_close_latency,1124
sre_top_1200,bench_rebuild_cycles,822
sre_top_1200,bench_throughput_mb_per_s,25600
sre_top_1200,bench_unmasked_events_lost,0
sre_top_1200,cell_area_um2,7034.49
sre_top_1200,core_area_um2,106941
sre_top_1200,die_area_um2,110249
sre_top_1200,excepted_endpoints,54
sre_top_1200,exceptions,13
sre_top_1200,hold_slack_ns,0.015832
sre_top_1200,max_delays_ns,0.9
sre_top_1200,period_ns,0.833
sre_top_1200,power_mw,126.29
sre_top_1200,setup_slack_ns,9.1e-05
sre_top_1200,synth_cells,27724
sre_top_1200,timed_endpoints,44667
sre_top_1200,wire_length_um,931211
