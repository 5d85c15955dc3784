name,figure,value
bbc_channel,bench_cycles,6980
bbc_channel,bench_sideband_msps,250
bbc_channel,cell_area_um2,4329.34
bbc_channel,core_area_um2,7027.33
bbc_channel,die_area_um2,7420.54
bbc_channel,excepted_endpoints,46
bbc_channel,exceptions,10
bbc_channel,hold_slack_ns,0.011084
bbc_channel,max_delays_ns,1
bbc_channel,period_ns,1
bbc_channel,power_mw,20.2734
bbc_channel,setup_slack_ns,0.028909
bbc_channel,synth_cells,27395
bbc_channel,timed_endpoints,15527
bbc_channel,wire_length_um,84075.7
bbc_channel_1024,bench_cycles,6980
bbc_channel_1024,bench_sideband_msps,256
bbc_channel_1024,cell_area_um2,4329.34
bbc_channel_1024,core_area_um2,7027.33
bbc_channel_1024,die_area_um2,7420.54
bbc_channel_1024,excepted_endpoints,46
bbc_channel_1024,exceptions,10
bbc_channel_1024,hold_slack_ns,0.011084
bbc_channel_1024,max_delays_ns,0.976562
bbc_channel_1024,period_ns,0.976562
bbc_channel_1024,power_mw,20.758
bbc_channel_1024,setup_slack_ns,0.005471
bbc_channel_1024,synth_cells,27395
bbc_channel_1024,timed_endpoints,15527
bbc_channel_1024,wire_length_um,84075.7
bbc_top,bench_cycles,6980
bbc_top,bench_sideband_msps,250
bbc_top,cell_area_um2,4312.53
bbc_top,core_area_um2,46264.6
bbc_top,die_area_um2,47245.3
bbc_top,excepted_endpoints,24
bbc_top,exceptions,10
bbc_top,hold_slack_ns,0.006816
bbc_top,max_delays_ns,1
bbc_top,period_ns,1
bbc_top,power_mw,152.855
bbc_top,setup_slack_ns,0.035425
bbc_top,synth_cells,31230
bbc_top,timed_endpoints,18083
bbc_top,wire_length_um,208521
bbc_top_1024,bench_cycles,6980
bbc_top_1024,bench_sideband_msps,256
bbc_top_1024,cell_area_um2,4356.93
bbc_top_1024,core_area_um2,46264.6
bbc_top_1024,die_area_um2,47245.3
bbc_top_1024,excepted_endpoints,24
bbc_top_1024,exceptions,10
bbc_top_1024,hold_slack_ns,0.005586
bbc_top_1024,max_delays_ns,0.976562
bbc_top_1024,period_ns,0.976562
bbc_top_1024,power_mw,156.166
bbc_top_1024,setup_slack_ns,0.012098
bbc_top_1024,synth_cells,31424
bbc_top_1024,timed_endpoints,18147
bbc_top_1024,wire_length_um,219719
bbc_top_eco1,bench_cycles,6980
bbc_top_eco1,bench_sideband_msps,250
bbc_top_eco1,cell_area_um2,4356.93
bbc_top_eco1,core_area_um2,46264.6
bbc_top_eco1,die_area_um2,47245.3
bbc_top_eco1,excepted_endpoints,24
bbc_top_eco1,exceptions,10
bbc_top_eco1,hold_slack_ns,0.005586
bbc_top_eco1,max_delays_ns,1
bbc_top_eco1,period_ns,1
bbc_top_eco1,power_mw,152.915
bbc_top_eco1,setup_slack_ns,0.035535
bbc_top_eco1,synth_cells,31424
bbc_top_eco1,timed_endpoints,18147
bbc_top_eco1,wire_length_um,219719
bbc_top_eco2,bench_cycles,6980
bbc_top_eco2,bench_sideband_msps,250
bbc_top_eco2,cell_area_um2,4357.73
bbc_top_eco2,core_area_um2,46264.6
bbc_top_eco2,die_area_um2,47245.3
bbc_top_eco2,excepted_endpoints,44
bbc_top_eco2,exceptions,10
bbc_top_eco2,hold_slack_ns,0.006515
bbc_top_eco2,max_delays_ns,1
bbc_top_eco2,period_ns,1
bbc_top_eco2,power_mw,152.915
bbc_top_eco2,setup_slack_ns,0.035687
bbc_top_eco2,synth_cells,31549
bbc_top_eco2,timed_endpoints,18147
bbc_top_eco2,wire_length_um,219777
bbc_top_eco2_1024,bench_cycles,6980
bbc_top_eco2_1024,bench_sideband_msps,256
bbc_top_eco2_1024,cell_area_um2,4357.73
bbc_top_eco2_1024,core_area_um2,46264.6
bbc_top_eco2_1024,die_area_um2,47245.3
bbc_top_eco2_1024,excepted_endpoints,44
bbc_top_eco2_1024,exceptions,10
bbc_top_eco2_1024,hold_slack_ns,0.006515
bbc_top_eco2_1024,max_delays_ns,0.976562
bbc_top_eco2_1024,period_ns,0.976562
bbc_top_eco2_1024,power_mw,156.166
bbc_top_eco2_1024,setup_slack_ns,0.01225
bbc_top_eco2_1024,synth_cells,31549
bbc_top_eco2_1024,timed_endpoints,18147
bbc_top_eco2_1024,wire_length_um,219777
