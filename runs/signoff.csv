name,figure,value
occupancy_sampler,bench_events_per_cycle,2
occupancy_sampler,bench_latency_cycles,12
occupancy_sampler,bench_lost_events,0
occupancy_sampler,bench_near_far_latency_difference,0
occupancy_sampler,bench_walk_cycles_per_descriptor,1.797
occupancy_sampler,cell_area_um2,8414.15
occupancy_sampler,core_area_um2,24494.5
occupancy_sampler,die_area_um2,103094
occupancy_sampler,excepted_endpoints,2480
occupancy_sampler,exceptions,9
occupancy_sampler,hold_slack_ns,0.007953
occupancy_sampler,max_delays_ns,19.8
occupancy_sampler,period_ns,0.8
occupancy_sampler,power_mw,387.471
occupancy_sampler,setup_slack_ns,0.026149
occupancy_sampler,synth_cells,42444
occupancy_sampler,timed_endpoints,50036
occupancy_sampler,wire_length_um,505406
occupancy_sampler_750,bench_events_per_cycle,2
occupancy_sampler_750,bench_latency_cycles,12
occupancy_sampler_750,bench_lost_events,0
occupancy_sampler_750,bench_near_far_latency_difference,0
occupancy_sampler_750,bench_walk_cycles_per_descriptor,1.807
occupancy_sampler_750,cell_area_um2,8607.58
occupancy_sampler_750,core_area_um2,24494.5
occupancy_sampler_750,die_area_um2,103094
occupancy_sampler_750,excepted_endpoints,2458
occupancy_sampler_750,exceptions,9
occupancy_sampler_750,hold_slack_ns,0.009814
occupancy_sampler_750,max_delays_ns,19.75
occupancy_sampler_750,period_ns,0.75
occupancy_sampler_750,power_mw,409.132
occupancy_sampler_750,setup_slack_ns,0.017181
occupancy_sampler_750,synth_cells,43210
occupancy_sampler_750,timed_endpoints,50482
occupancy_sampler_750,wire_length_um,512307
occupancy_sampler_eco,bench_events_per_cycle,2
occupancy_sampler_eco,bench_latency_cycles,12
occupancy_sampler_eco,bench_lost_events,0
occupancy_sampler_eco,bench_near_far_latency_difference,0
occupancy_sampler_eco,bench_walk_cycles_per_descriptor,1.797
occupancy_sampler_eco,cell_area_um2,8418.24
occupancy_sampler_eco,core_area_um2,24494.5
occupancy_sampler_eco,die_area_um2,103094
occupancy_sampler_eco,excepted_endpoints,2482
occupancy_sampler_eco,exceptions,9
occupancy_sampler_eco,hold_slack_ns,0.007951
occupancy_sampler_eco,max_delays_ns,19.8
occupancy_sampler_eco,period_ns,0.8
occupancy_sampler_eco,power_mw,387.512
occupancy_sampler_eco,setup_slack_ns,0.027277
occupancy_sampler_eco,synth_cells,42335
occupancy_sampler_eco,timed_endpoints,50037
occupancy_sampler_eco,wire_length_um,509508
occupancy_sampler_metal,bench_events_per_cycle,2
occupancy_sampler_metal,bench_latency_cycles,12
occupancy_sampler_metal,bench_lost_events,0
occupancy_sampler_metal,bench_near_far_latency_difference,0
occupancy_sampler_metal,bench_walk_cycles_per_descriptor,1.797
occupancy_sampler_metal,cell_area_um2,8476.71
occupancy_sampler_metal,core_area_um2,24494.5
occupancy_sampler_metal,die_area_um2,103094
occupancy_sampler_metal,excepted_endpoints,2486
occupancy_sampler_metal,exceptions,9
occupancy_sampler_metal,hold_slack_ns,0.007963
occupancy_sampler_metal,max_delays_ns,19.8
occupancy_sampler_metal,period_ns,0.8
occupancy_sampler_metal,power_mw,388.055
occupancy_sampler_metal,setup_slack_ns,0.028168
occupancy_sampler_metal,synth_cells,42856
occupancy_sampler_metal,timed_endpoints,50107
occupancy_sampler_metal,wire_length_um,515167
occupancy_sampler_spare,bench_events_per_cycle,2
occupancy_sampler_spare,bench_latency_cycles,12
occupancy_sampler_spare,bench_lost_events,0
occupancy_sampler_spare,bench_near_far_latency_difference,0
occupancy_sampler_spare,bench_walk_cycles_per_descriptor,1.797
occupancy_sampler_spare,cell_area_um2,8476.71
occupancy_sampler_spare,core_area_um2,24494.5
occupancy_sampler_spare,die_area_um2,103094
occupancy_sampler_spare,excepted_endpoints,2484
occupancy_sampler_spare,exceptions,9
occupancy_sampler_spare,hold_slack_ns,0.007963
occupancy_sampler_spare,max_delays_ns,19.8
occupancy_sampler_spare,period_ns,0.8
occupancy_sampler_spare,power_mw,388.053
occupancy_sampler_spare,setup_slack_ns,0.026217
occupancy_sampler_spare,synth_cells,42357
occupancy_sampler_spare,timed_endpoints,50104
occupancy_sampler_spare,wire_length_um,514991
sketch_row,bench_cycles,3007
sketch_row,cell_area_um2,8086.72
sketch_row,core_area_um2,17500.8
sketch_row,die_area_um2,18207
sketch_row,excepted_endpoints,3195
sketch_row,exceptions,9
sketch_row,hold_slack_ns,0.013453
sketch_row,max_delays_ns,35.3
sketch_row,period_ns,0.8
sketch_row,power_mw,86.9695
sketch_row,setup_slack_ns,0.073305
sketch_row,synth_cells,45179
sketch_row,timed_endpoints,37333
sketch_row,wire_length_um,342803
sketch_row_750,bench_cycles,3008
sketch_row_750,cell_area_um2,8151.61
sketch_row_750,core_area_um2,17500.8
sketch_row_750,die_area_um2,18207
sketch_row_750,excepted_endpoints,3160
sketch_row_750,exceptions,8
sketch_row_750,hold_slack_ns,0.013607
sketch_row_750,max_delays_ns,19.75
sketch_row_750,period_ns,0.75
sketch_row_750,power_mw,91.8201
sketch_row_750,setup_slack_ns,0.022389
sketch_row_750,synth_cells,45777
sketch_row_750,timed_endpoints,37398
sketch_row_750,wire_length_um,341708
sketch_row_eco,bench_cycles,3007
sketch_row_eco,cell_area_um2,8091.07
sketch_row_eco,core_area_um2,17500.8
sketch_row_eco,die_area_um2,18207
sketch_row_eco,excepted_endpoints,3198
sketch_row_eco,exceptions,10
sketch_row_eco,hold_slack_ns,0.013453
sketch_row_eco,max_delays_ns,35.8
sketch_row_eco,period_ns,0.8
sketch_row_eco,power_mw,86.9781
sketch_row_eco,setup_slack_ns,0.073304
sketch_row_eco,synth_cells,45247
sketch_row_eco,timed_endpoints,37334
sketch_row_eco,wire_length_um,345634
sketch_row_metal,bench_cycles,3007
sketch_row_metal,cell_area_um2,8163.3
sketch_row_metal,core_area_um2,17500.8
sketch_row_metal,die_area_um2,18207
sketch_row_metal,excepted_endpoints,3208
sketch_row_metal,exceptions,8
sketch_row_metal,hold_slack_ns,0.012511
sketch_row_metal,max_delays_ns,19.8
sketch_row_metal,period_ns,0.8
sketch_row_metal,power_mw,87.0907
sketch_row_metal,setup_slack_ns,0.073363
sketch_row_metal,synth_cells,46220
sketch_row_metal,timed_endpoints,37394
sketch_row_metal,wire_length_um,371817
sketch_row_spare,bench_cycles,3007
sketch_row_spare,cell_area_um2,8163.3
sketch_row_spare,core_area_um2,17500.8
sketch_row_spare,die_area_um2,18207
sketch_row_spare,excepted_endpoints,3200
sketch_row_spare,exceptions,10
sketch_row_spare,hold_slack_ns,0.013453
sketch_row_spare,max_delays_ns,35.8
sketch_row_spare,period_ns,0.8
sketch_row_spare,power_mw,87.0903
sketch_row_spare,setup_slack_ns,0.073363
sketch_row_spare,synth_cells,44310
sketch_row_spare,timed_endpoints,37387
sketch_row_spare,wire_length_um,371715
