name,figure,value
sre_channel,bench_discard_mask_mismatches,0
sre_channel,bench_lane_cycles_lost,0
sre_channel,bench_rebuild_close_latency,1115
sre_channel,bench_rebuild_cycles,747
sre_channel,bench_throughput_mb_per_s,25600
sre_channel,bench_unmasked_events_lost,0
sre_channel,cell_area_um2,2892.02
sre_channel,core_area_um2,7092.02
sre_channel,die_area_um2,7482.3
sre_channel,excepted_endpoints,180
sre_channel,exceptions,16
sre_channel,hold_slack_ns,0.006938
sre_channel,max_delays_ns,0.9
sre_channel,period_ns,0.941
sre_channel,power_mw,13.5588
sre_channel,setup_slack_ns,0.140311
sre_channel,synth_cells,13823
sre_channel,timed_endpoints,17298
sre_channel,wire_length_um,121140
sre_channel_1200,bench_discard_mask_mismatches,0
sre_channel_1200,bench_lane_cycles_lost,0
sre_channel_1200,bench_rebuild_close_latency,1115
sre_channel_1200,bench_rebuild_cycles,810
sre_channel_1200,bench_throughput_mb_per_s,25600
sre_channel_1200,bench_unmasked_events_lost,0
sre_channel_1200,cell_area_um2,2892.02
sre_channel_1200,core_area_um2,7092.02
sre_channel_1200,die_area_um2,7482.3
sre_channel_1200,excepted_endpoints,180
sre_channel_1200,exceptions,16
sre_channel_1200,hold_slack_ns,0.006938
sre_channel_1200,max_delays_ns,0.9
sre_channel_1200,period_ns,0.833
sre_channel_1200,power_mw,13.9791
sre_channel_1200,setup_slack_ns,0.096626
sre_channel_1200,synth_cells,13823
sre_channel_1200,timed_endpoints,17298
sre_channel_1200,wire_length_um,121140
sre_top,bench_discard_mask_mismatches,0
sre_top,bench_lane_cycles_lost,0
sre_top,bench_rebuild_close_latency,1115
sre_top,bench_rebuild_cycles,747
sre_top,bench_throughput_mb_per_s,25600
sre_top,bench_unmasked_events_lost,0
sre_top,cell_area_um2,6958.29
sre_top,core_area_um2,106941
sre_top,die_area_um2,110249
sre_top,excepted_endpoints,54
sre_top,exceptions,13
sre_top,hold_slack_ns,0.009849
sre_top,max_delays_ns,0.9
sre_top,period_ns,0.941
sre_top,power_mw,122.333
sre_top,setup_slack_ns,0.119852
sre_top,synth_cells,27920
sre_top,timed_endpoints,44891
sre_top,wire_length_um,931811
sre_top_1200,bench_discard_mask_mismatches,0
sre_top_1200,bench_lane_cycles_lost,0
sre_top_1200,bench_rebuild_close_latency,1115
sre_top_1200,bench_rebuild_cycles,810
sre_top_1200,bench_throughput_mb_per_s,25600
sre_top_1200,bench_unmasked_events_lost,0
sre_top_1200,cell_area_um2,6958.29
sre_top_1200,core_area_um2,106941
sre_top_1200,die_area_um2,110249
sre_top_1200,excepted_endpoints,54
sre_top_1200,exceptions,13
sre_top_1200,hold_slack_ns,0.009849
sre_top_1200,max_delays_ns,0.9
sre_top_1200,period_ns,0.833
sre_top_1200,power_mw,125.451
sre_top_1200,setup_slack_ns,0.011852
sre_top_1200,synth_cells,27920
sre_top_1200,timed_endpoints,44891
sre_top_1200,wire_length_um,931811
