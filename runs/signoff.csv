name,figure,value
asfs_shard,bench_grant_rate_pct,100
asfs_shard,bench_latency_max_cycles,16
asfs_shard,cell_area_um2,6565.77
asfs_shard,core_area_um2,18598.7
asfs_shard,die_area_um2,19795.6
asfs_shard,excepted_endpoints,592
asfs_shard,exceptions,8
asfs_shard,hold_slack_ns,0.00496
asfs_shard,max_delays_ns,1.111
asfs_shard,period_ns,10
asfs_shard,power_mw,65.4975
asfs_shard,setup_slack_ns,0.006257
asfs_shard,synth_cells,47350
asfs_shard,timed_endpoints,26666
asfs_shard,wire_length_um,420016
brocket_asfs,bench_grant_rate_pct,100
brocket_asfs,bench_latency_max_cycles,16
brocket_asfs,cell_area_um2,3242.33
brocket_asfs,core_area_um2,230371
brocket_asfs,die_area_um2,230398
brocket_asfs,excepted_endpoints,416
brocket_asfs,exceptions,13
brocket_asfs,hold_slack_ns,0.007448
brocket_asfs,max_delays_ns,1.111
brocket_asfs,period_ns,10
brocket_asfs,power_mw,224.288
brocket_asfs,setup_slack_ns,0.010514
brocket_asfs,synth_cells,17387
brocket_asfs,timed_endpoints,16079
brocket_asfs,wire_length_um,319773
