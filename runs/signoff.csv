name,figure,value
mfib,bench_hot_shard_lookups_per_cycle,1
mfib,bench_uniform_lookups_per_cycle,4
mfib,cell_area_um2,8236.94
mfib,core_area_um2,307441
mfib,die_area_um2,307441
mfib,excepted_endpoints,4
mfib,exceptions,6
mfib,hold_slack_ns,0.005148
mfib,max_delays_ns,0.9
mfib,period_ns,0.9
mfib,power_mw,504.694
mfib,setup_slack_ns,0.005591
mfib,synth_cells,34971
mfib,timed_endpoints,43044
mfib,wire_length_um,1.0141e+06
mfib_kit,bench_hot_shard_lookups_per_cycle,1
mfib_kit,bench_uniform_lookups_per_cycle,4
mfib_kit,cell_area_um2,8622.5
mfib_kit,core_area_um2,307441
mfib_kit,die_area_um2,307441
mfib_kit,excepted_endpoints,4
mfib_kit,exceptions,6
mfib_kit,hold_slack_ns,0.005025
mfib_kit,max_delays_ns,0.9
mfib_kit,period_ns,0.9
mfib_kit,power_mw,510.49
mfib_kit,setup_slack_ns,0.005338
mfib_kit,synth_cells,34971
mfib_kit,timed_endpoints,43044
mfib_kit,wire_length_um,1.02048e+06
mfib_shard,bench_hot_shard_lookups_per_cycle,1
mfib_shard,bench_uniform_lookups_per_cycle,4
mfib_shard,cell_area_um2,3009.75
mfib_shard,core_area_um2,26572.9
mfib_shard,die_area_um2,28037.2
mfib_shard,excepted_endpoints,0
mfib_shard,exceptions,1
mfib_shard,hold_slack_ns,0.004996
mfib_shard,period_ns,0.9
mfib_shard,power_mw,57.4173
mfib_shard,setup_slack_ns,0.013105
mfib_shard,synth_cells,16530
mfib_shard,timed_endpoints,14817
mfib_shard,wire_length_um,194425
mfib_shard_kit,bench_hot_shard_lookups_per_cycle,1
mfib_shard_kit,bench_uniform_lookups_per_cycle,4
mfib_shard_kit,cell_area_um2,3088.82
mfib_shard_kit,core_area_um2,26572.9
mfib_shard_kit,die_area_um2,28037.2
mfib_shard_kit,excepted_endpoints,0
mfib_shard_kit,exceptions,1
mfib_shard_kit,hold_slack_ns,0.004492
mfib_shard_kit,period_ns,0.9
mfib_shard_kit,power_mw,57.8406
mfib_shard_kit,setup_slack_ns,0.017925
mfib_shard_kit,synth_cells,16530
mfib_shard_kit,timed_endpoints,14817
mfib_shard_kit,wire_length_um,196132
