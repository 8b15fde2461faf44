name,figure,value
corr_tile,bench_count_words_per_kcycle,1000
corr_tile,bench_cycles,11549
corr_tile,bench_latency_cycles,9
corr_tile,cell_area_um2,3353.65
corr_tile,core_area_um2,5765.98
corr_tile,die_area_um2,5931.84
corr_tile,excepted_endpoints,0
corr_tile,exceptions,2
corr_tile,hold_slack_ns,0.013079
corr_tile,period_ns,0.909
corr_tile,power_mw,10.5227
corr_tile,setup_slack_ns,0.038699
corr_tile,synth_cells,21150
corr_tile,timed_endpoints,13444
corr_tile,wire_length_um,117222
corr_tile_1200,bench_count_words_per_kcycle,1000
corr_tile_1200,bench_cycles,11549
corr_tile_1200,bench_latency_cycles,9
corr_tile_1200,cell_area_um2,3354.86
corr_tile_1200,core_area_um2,5765.98
corr_tile_1200,die_area_um2,5931.84
corr_tile_1200,excepted_endpoints,0
corr_tile_1200,exceptions,2
corr_tile_1200,hold_slack_ns,0.012365
corr_tile_1200,period_ns,0.833
corr_tile_1200,power_mw,12.2262
corr_tile_1200,setup_slack_ns,0.033316
corr_tile_1200,synth_cells,21298
corr_tile_1200,timed_endpoints,13444
corr_tile_1200,wire_length_um,112259
corr_tile_1200_vt,bench_count_words_per_kcycle,1000
corr_tile_1200_vt,bench_cycles,11549
corr_tile_1200_vt,bench_latency_cycles,9
corr_tile_1200_vt,cell_area_um2,3354.86
corr_tile_1200_vt,core_area_um2,5765.98
corr_tile_1200_vt,die_area_um2,5931.84
corr_tile_1200_vt,excepted_endpoints,0
corr_tile_1200_vt,exceptions,2
corr_tile_1200_vt,hold_slack_ns,0.012365
corr_tile_1200_vt,period_ns,0.833
corr_tile_1200_vt,power_mw,11.6578
corr_tile_1200_vt,setup_slack_ns,0.019889
corr_tile_1200_vt,synth_cells,21298
corr_tile_1200_vt,timed_endpoints,13444
corr_tile_1200_vt,wire_length_um,112259
corr_tile_vt,bench_count_words_per_kcycle,1000
corr_tile_vt,bench_cycles,11549
corr_tile_vt,bench_latency_cycles,9
corr_tile_vt,cell_area_um2,3362.98
corr_tile_vt,core_area_um2,5765.98
corr_tile_vt,die_area_um2,5931.84
corr_tile_vt,excepted_endpoints,0
corr_tile_vt,exceptions,2
corr_tile_vt,hold_slack_ns,0.013539
corr_tile_vt,period_ns,0.909
corr_tile_vt,power_mw,10.3326
corr_tile_vt,setup_slack_ns,0.02016
corr_tile_vt,synth_cells,21150
corr_tile_vt,timed_endpoints,13444
corr_tile_vt,wire_length_um,116870
corr_top,bench_count_words_per_kcycle,1000
corr_top,bench_cycles,11549
corr_top,bench_latency_cycles,9
corr_top,cell_area_um2,7428.93
corr_top,core_area_um2,195015
corr_top,die_area_um2,196935
corr_top,excepted_endpoints,300
corr_top,exceptions,8
corr_top,hold_slack_ns,0.015417
corr_top,max_delays_ns,0.909
corr_top,period_ns,0.909
corr_top,power_mw,362.991
corr_top,setup_slack_ns,0.016712
corr_top,synth_cells,32232
corr_top,timed_endpoints,43968
corr_top,wire_length_um,1.06323e+06
corr_top_1200,bench_count_words_per_kcycle,1000
corr_top_1200,bench_cycles,11549
corr_top_1200,bench_latency_cycles,9
corr_top_1200,cell_area_um2,7731.89
corr_top_1200,core_area_um2,195015
corr_top_1200,die_area_um2,196935
corr_top_1200,excepted_endpoints,300
corr_top_1200,exceptions,8
corr_top_1200,hold_slack_ns,0.012388
corr_top_1200,max_delays_ns,0.833
corr_top_1200,period_ns,0.833
corr_top_1200,power_mw,407.582
corr_top_1200,setup_slack_ns,0.034568
corr_top_1200,synth_cells,32368
corr_top_1200,timed_endpoints,43968
corr_top_1200,wire_length_um,1.10528e+06
corr_top_1200_vt,bench_count_words_per_kcycle,1000
corr_top_1200_vt,bench_cycles,11549
corr_top_1200_vt,bench_latency_cycles,9
corr_top_1200_vt,cell_area_um2,7731.89
corr_top_1200_vt,core_area_um2,195015
corr_top_1200_vt,die_area_um2,196935
corr_top_1200_vt,excepted_endpoints,300
corr_top_1200_vt,exceptions,8
corr_top_1200_vt,hold_slack_ns,0.012229
corr_top_1200_vt,max_delays_ns,0.833
corr_top_1200_vt,period_ns,0.833
corr_top_1200_vt,power_mw,395.949
corr_top_1200_vt,setup_slack_ns,0.010078
corr_top_1200_vt,synth_cells,32368
corr_top_1200_vt,timed_endpoints,43968
corr_top_1200_vt,wire_length_um,1.10528e+06
corr_top_vt,bench_count_words_per_kcycle,1000
corr_top_vt,bench_cycles,11549
corr_top_vt,bench_latency_cycles,9
corr_top_vt,cell_area_um2,7794.98
corr_top_vt,core_area_um2,195015
corr_top_vt,die_area_um2,196935
corr_top_vt,excepted_endpoints,300
corr_top_vt,exceptions,8
corr_top_vt,hold_slack_ns,0.005382
corr_top_vt,max_delays_ns,0.909
corr_top_vt,period_ns,0.909
corr_top_vt,power_mw,359.184
corr_top_vt,setup_slack_ns,0.009928
corr_top_vt,synth_cells,32467
corr_top_vt,timed_endpoints,43968
corr_top_vt,wire_length_um,1.10717e+06
