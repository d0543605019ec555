name,figure,value
trk_part,bench_block_cycles,2891
trk_part,cell_area_um2,611616
trk_part,core_area_um2,1.57834e+06
trk_part,die_area_um2,1.60035e+06
trk_part,excepted_endpoints,206
trk_part,exceptions,29
trk_part,hold_slack_ns,0.043187
trk_part,max_delays_ns,8.5
trk_part,period_ns,8.503
trk_part,power_mw,21.9777
trk_part,setup_slack_ns,0.433126
trk_part,synth_cells,31821
trk_part,timed_endpoints,24397
trk_part,wire_length_um,2.01909e+06
trk_part_eco2,bench_block_cycles,2891
trk_part_eco2,cell_area_um2,586530
trk_part_eco2,core_area_um2,1.56496e+06
trk_part_eco2,die_area_um2,1.60035e+06
trk_part_eco2,excepted_endpoints,206
trk_part_eco2,exceptions,29
trk_part_eco2,hold_slack_ns,0.073529
trk_part_eco2,max_delays_ns,8.5
trk_part_eco2,period_ns,8.503
trk_part_eco2,power_mw,21.6374
trk_part_eco2,setup_slack_ns,1.1069
trk_part_eco2,synth_cells,30417
trk_part_eco2,timed_endpoints,23742
trk_part_eco2,wire_length_um,1.90171e+06
trk_part_g133,bench_block_cycles,2891
trk_part_g133,cell_area_um2,605396
trk_part_g133,core_area_um2,1.57834e+06
trk_part_g133,die_area_um2,1.60035e+06
trk_part_g133,excepted_endpoints,206
trk_part_g133,exceptions,29
trk_part_g133,hold_slack_ns,0.072729
trk_part_g133,max_delays_ns,8.5
trk_part_g133,period_ns,7.5
trk_part_g133,power_mw,22.9088
trk_part_g133,setup_slack_ns,0.375135
trk_part_g133,synth_cells,32504
trk_part_g133,timed_endpoints,24397
trk_part_g133,wire_length_um,2.02311e+06
trk_top,bench_block_cycles,2891
trk_top,cell_area_um2,304970
trk_top,core_area_um2,8.24871e+06
trk_top,die_area_um2,8.31833e+06
trk_top,excepted_endpoints,292
trk_top,exceptions,11
trk_top,hold_slack_ns,0.099815
trk_top,max_delays_ns,8.5
trk_top,period_ns,8.503
trk_top,power_mw,106.8
trk_top,setup_slack_ns,0.534403
trk_top,synth_cells,10615
trk_top,timed_endpoints,16132
trk_top,wire_length_um,2.35455e+06
trk_top_eco1,bench_block_cycles,2891
trk_top_eco1,cell_area_um2,304041
trk_top_eco1,core_area_um2,8.24871e+06
trk_top_eco1,die_area_um2,8.31833e+06
trk_top_eco1,excepted_endpoints,72
trk_top_eco1,exceptions,11
trk_top_eco1,hold_slack_ns,0.113017
trk_top_eco1,max_delays_ns,8.5
trk_top_eco1,period_ns,8.503
trk_top_eco1,power_mw,109.584
trk_top_eco1,setup_slack_ns,0.672519
trk_top_eco1,synth_cells,10352
trk_top_eco1,timed_endpoints,15834
trk_top_eco1,wire_length_um,2.33218e+06
trk_top_eco2,bench_block_cycles,2891
trk_top_eco2,cell_area_um2,309802
trk_top_eco2,core_area_um2,8.24871e+06
trk_top_eco2,die_area_um2,8.31833e+06
trk_top_eco2,excepted_endpoints,72
trk_top_eco2,exceptions,11
trk_top_eco2,hold_slack_ns,0.11299
trk_top_eco2,max_delays_ns,8.5
trk_top_eco2,period_ns,8.503
trk_top_eco2,power_mw,109.588
trk_top_eco2,setup_slack_ns,0.679369
trk_top_eco2,synth_cells,10352
trk_top_eco2,timed_endpoints,15834
trk_top_eco2,wire_length_um,2.33427e+06
trk_top_eco3,bench_block_cycles,2891
trk_top_eco3,cell_area_um2,309802
trk_top_eco3,core_area_um2,8.24871e+06
trk_top_eco3,die_area_um2,8.31833e+06
trk_top_eco3,excepted_endpoints,72
trk_top_eco3,exceptions,11
trk_top_eco3,hold_slack_ns,0.112992
trk_top_eco3,max_delays_ns,8.5
trk_top_eco3,period_ns,8.503
trk_top_eco3,power_mw,109.589
trk_top_eco3,setup_slack_ns,0.631858
trk_top_eco3,synth_cells,10343
trk_top_eco3,timed_endpoints,15834
trk_top_eco3,wire_length_um,2.3371e+06
trk_top_g133,bench_block_cycles,2891
trk_top_g133,cell_area_um2,321909
trk_top_g133,core_area_um2,8.24871e+06
trk_top_g133,die_area_um2,8.31833e+06
trk_top_g133,excepted_endpoints,292
trk_top_g133,exceptions,11
trk_top_g133,hold_slack_ns,0.117179
trk_top_g133,max_delays_ns,8.5
trk_top_g133,period_ns,7.5
trk_top_g133,power_mw,118.51
trk_top_g133,setup_slack_ns,0.376242
trk_top_g133,synth_cells,11248
trk_top_g133,timed_endpoints,16837
trk_top_g133,wire_length_um,2.40001e+06
