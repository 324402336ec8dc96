run,commit,level,stage,setup_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2
partition_no_port_regions,31a6f63,sre_channel,place,31.2,0.0,-5.5,n/a,n/a,10826,1841.2
partition_port_regions,31a6f63,sre_channel,place,41.6,0.0,-5.2,n/a,n/a,10857,1841.8
top_banks8,31a6f63,sre_top,place,-231.6,-2710.7,19.2,n/a,n/a,38285,6221.4
top_banks10,31a6f63,sre_top,place,-151.9,-4541.4,19.7,n/a,n/a,42977,6833.9
top_banks12,31a6f63,sre_top,place,-181.2,-8457.3,18.5,n/a,n/a,46550,7317.9
partition_pin_fit,d58c303,sre_channel,place,n/a,0.0,-5.4,n/a,n/a,10857,1842.6
top_banks12_pin_fit,d58c303,sre_top,place,-36.7,-1838.2,19.8,n/a,n/a,46111,7280.2
top_queue_regions,675d73f+queue-regions,sre_top,place,-117.4,-927.3,19.8,n/a,n/a,46301,7323.7
partition_routed_first,3348754+rtl,sre_channel,final,51.8,0.0,17.8,0,0,17336,3047.7
partition_port_buffers,cadffd6+rtl,sre_channel,final,100.5,0.0,18.0,0,0,18092,3064.6
top_grt_full_repair,bbda42e+rtl,sre_top,grt,-60.4,-7668.6,21.7,0,n/a,91352,11148.6
top_grt_limits_only,982a0d2+rtl,sre_top,final,-190.0,-190.0,16.4,0,0,68432,9557.1
top_partitions_raised,b191068+raised,sre_top,final,1.6,0.0,27.3,0,0,85892,10875.0
top_no_coupling_cures_banks8,f48062c+rtl,sre_top,final,27.9,0.0,20.3,0,0,58772,8221.2
top_banks8_recount,3793ede,sre_top,place,-3.4,-3.4,23.0,n/a,n/a,51976,7323.0
top_banks12_recount,3793ede,sre_top,place,-42.8,-371.9,31.3,n/a,n/a,60713,8668.6
partition_signoff_pass,8b66fcc,sre_channel,signoff,71.3,0.0,19.3,0,0,18212,3094.8
release_e5d4e78_channel,e5d4e78,sre_channel,signoff,71.3,0.0,19.3,0,0,18503,3094.8
release_e5d4e78_top,e5d4e78,sre_top,signoff,47.8,0.0,19.3,0,0,49311,6864.0
release_5798185_channel,5798185,sre_channel,signoff,71.3,0.0,19.3,0,0,18503,3094.8
release_5798185_top,5798185,sre_top,signoff,47.8,0.0,19.3,0,0,49311,6864.0
release_1.0_channel,628be50,sre_channel,signoff,71.3,0.0,19.3,0,0,18503,3094.8
release_1.0_top,628be50,sre_top,signoff,47.8,0.0,19.3,0,0,49311,6864.0
eco_event_mask_stage,b1a36c3,sre_top_eco,eco,37.8,0.0,21.0,n/a,0,49320,6867.6
eco_event_mask_first_signoff,b1a36c3,sre_top_eco,signoff,47.5,0.0,19.4,0,0,49342,6868.6
release_1.1_channel,614d314,sre_channel,signoff,71.3,0.0,19.3,0,0,18503,3094.8
release_1.1_top_1.0,614d314,sre_top,signoff,47.8,0.0,19.3,0,0,49311,6864.0
release_1.1_eco,614d314,sre_top_eco,signoff,47.5,0.0,19.4,0,0,49342,6868.6
release_2.0_channel,0d6a93c,sre_channel,signoff,123.5,0.0,13.0,0,0,16645,2851.7
release_2.0_top,0d6a93c,sre_top,signoff,47.6,0.0,15.3,0,0,38867,6084.5
release_2.0_channel_run2,a4de394,sre_channel,signoff,123.5,0.0,13.0,0,0,16645,2851.7
release_2.0_top_run2,a4de394,sre_top,signoff,39.8,0.0,13.3,0,0,39568,6144.3
release_2.1_channel,432c96e,sre_channel,signoff,123.5,0.0,13.0,0,0,16645,2851.7
release_2.1_top,432c96e,sre_top,signoff,39.8,0.0,13.3,0,0,39568,6144.3
release_2.1_top_eco,432c96e,sre_top_eco,signoff,39.5,0.0,13.3,0,0,39568,6144.3
release_3.0_channel,03cec01,sre_channel,signoff,149.7,0.0,8.8,0,0,17149,2897.1
release_3.0_channel_1200,03cec01,sre_channel_1200,signoff,64.3,0.0,8.8,0,0,17149,2897.1
release_3.0_top,03cec01,sre_top,signoff,108.1,0.0,15.8,0,0,46234,7034.5
release_3.0_top_1200,03cec01,sre_top_1200,signoff,0.1,0.0,15.8,0,0,46234,7034.5
release_3.1_channel,3a7d9f4,sre_channel,signoff,140.3,0.0,6.9,0,0,17005,2892.0
release_3.1_channel_1200,3a7d9f4,sre_channel_1200,signoff,96.6,0.0,6.9,0,0,17005,2892.0
release_3.1_top,3a7d9f4,sre_top,signoff,119.9,0.0,9.8,0,0,45484,6958.3
release_3.1_top_1200,3a7d9f4,sre_top_1200,signoff,11.9,0.0,9.8,0,0,45484,6958.3
release_3.2_channel,a1ee8f8,sre_channel,signoff,140.3,0.0,6.9,0,0,17005,2892.0
release_3.2_channel_1200,a1ee8f8,sre_channel_1200,signoff,96.6,0.0,6.9,0,0,17005,2892.0
release_3.2_top,a1ee8f8,sre_top,signoff,119.9,0.0,9.8,0,0,45484,6958.3
release_3.2_top_1200,a1ee8f8,sre_top_1200,signoff,11.9,0.0,9.8,0,0,45484,6958.3
