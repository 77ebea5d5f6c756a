name,figure,value
bonito_bpu-a0,bench_direction_latency,5
bonito_bpu-a0,bench_lookups_per_cycle,1
bonito_bpu-a0,bench_one_block_lookups_per_cycle,1
bonito_bpu-a0,bench_one_block_trainings_per_cycle,1
bonito_bpu-a0,cell_area_um2,7884.81
bonito_bpu-a0,core_area_um2,19654.3
bonito_bpu-a0,die_area_um2,20919.6
bonito_bpu-a0,excepted_endpoints,100
bonito_bpu-a0,exceptions,7
bonito_bpu-a0,hold_slack_ns,0.007262
bonito_bpu-a0,max_delays_ns,1
bonito_bpu-a0,period_ns,1.06667
bonito_bpu-a0,power_mw,82.8227
bonito_bpu-a0,setup_slack_ns,0.081453
bonito_bpu-a0,synth_cells,39882
bonito_bpu-a0,timed_endpoints,42212
bonito_bpu-a0,wire_length_um,366892
bonito_bpu-b0,b0_changed_pct,1.60933
bonito_bpu-b0,b0_moved_pct,0
bonito_bpu-b0,bench_direction_latency,5
bonito_bpu-b0,bench_lookups_per_cycle,1
bonito_bpu-b0,bench_one_block_lookups_per_cycle,1
bonito_bpu-b0,bench_one_block_trainings_per_cycle,1
bonito_bpu-b0,cell_area_um2,7950.53
bonito_bpu-b0,core_area_um2,19654.3
bonito_bpu-b0,die_area_um2,20919.6
bonito_bpu-b0,excepted_endpoints,100
bonito_bpu-b0,exceptions,7
bonito_bpu-b0,hold_slack_ns,0.006017
bonito_bpu-b0,max_delays_ns,1
bonito_bpu-b0,period_ns,1.06667
bonito_bpu-b0,power_mw,82.8383
bonito_bpu-b0,setup_slack_ns,0.082963
bonito_bpu-b0,synth_cells,39882
bonito_bpu-b0,timed_endpoints,42212
bonito_bpu-b0,wire_length_um,367445
