name,figure,value
bonito_bpu-a0,bench_direction_latency,5
bonito_bpu-a0,bench_lookups_per_cycle,1
bonito_bpu-a0,bench_one_block_lookups_per_cycle,1
bonito_bpu-a0,bench_one_block_trainings_per_cycle,1
bonito_bpu-a0,cell_area_um2,7792.47
bonito_bpu-a0,core_area_um2,19654.3
bonito_bpu-a0,die_area_um2,20919.6
bonito_bpu-a0,excepted_endpoints,146
bonito_bpu-a0,exceptions,7
bonito_bpu-a0,hold_slack_ns,0.007368
bonito_bpu-a0,max_delays_ns,1
bonito_bpu-a0,period_ns,1.06667
bonito_bpu-a0,power_mw,82.4116
bonito_bpu-a0,setup_slack_ns,0.047533
bonito_bpu-a0,synth_cells,40276
bonito_bpu-a0,timed_endpoints,52228
bonito_bpu-a0,wire_length_um,355963
bonito_bpu-b0,b0_changed_pct,1.69332
bonito_bpu-b0,b0_moved_pct,0
bonito_bpu-b0,bench_direction_latency,5
bonito_bpu-b0,bench_lookups_per_cycle,1
bonito_bpu-b0,bench_one_block_lookups_per_cycle,1
bonito_bpu-b0,bench_one_block_trainings_per_cycle,1
bonito_bpu-b0,cell_area_um2,7858.01
bonito_bpu-b0,core_area_um2,19654.3
bonito_bpu-b0,die_area_um2,20919.6
bonito_bpu-b0,excepted_endpoints,146
bonito_bpu-b0,exceptions,7
bonito_bpu-b0,hold_slack_ns,0.00527
bonito_bpu-b0,max_delays_ns,1
bonito_bpu-b0,period_ns,1.06667
bonito_bpu-b0,power_mw,82.4241
bonito_bpu-b0,setup_slack_ns,0.047528
bonito_bpu-b0,synth_cells,40276
bonito_bpu-b0,timed_endpoints,52228
bonito_bpu-b0,wire_length_um,356465
bonito_bpu_1066,bench_direction_latency,5
bonito_bpu_1066,bench_lookups_per_cycle,1
bonito_bpu_1066,bench_one_block_lookups_per_cycle,1
bonito_bpu_1066,bench_one_block_trainings_per_cycle,1
bonito_bpu_1066,cell_area_um2,8863.68
bonito_bpu_1066,core_area_um2,19654.3
bonito_bpu_1066,die_area_um2,20919.6
bonito_bpu_1066,excepted_endpoints,146
bonito_bpu_1066,exceptions,7
bonito_bpu_1066,hold_slack_ns,0.004565
bonito_bpu_1066,max_delays_ns,0.9
bonito_bpu_1066,period_ns,0.9375
bonito_bpu_1066,power_mw,93.8895
bonito_bpu_1066,setup_slack_ns,0.0219
bonito_bpu_1066,synth_cells,40557
bonito_bpu_1066,timed_endpoints,52228
bonito_bpu_1066,wire_length_um,375182
bonito_bpu_c0,bench_direction_latency,5
bonito_bpu_c0,bench_lookups_per_cycle,1
bonito_bpu_c0,bench_one_block_lookups_per_cycle,1
bonito_bpu_c0,bench_one_block_trainings_per_cycle,1
bonito_bpu_c0,c0_changed_pct,0.131506
bonito_bpu_c0,c0_moved_cells,0
bonito_bpu_c0,cell_area_um2,7861.52
bonito_bpu_c0,core_area_um2,19654.3
bonito_bpu_c0,die_area_um2,20919.6
bonito_bpu_c0,excepted_endpoints,146
bonito_bpu_c0,exceptions,7
bonito_bpu_c0,hold_slack_ns,0.00469
bonito_bpu_c0,max_delays_ns,1
bonito_bpu_c0,period_ns,1.06667
bonito_bpu_c0,power_mw,82.4341
bonito_bpu_c0,setup_slack_ns,0.046201
bonito_bpu_c0,synth_cells,40328
bonito_bpu_c0,timed_endpoints,52233
bonito_bpu_c0,wire_length_um,357460
bonito_bpu_portrait,bench_direction_latency,5
bonito_bpu_portrait,bench_lookups_per_cycle,1
bonito_bpu_portrait,bench_one_block_lookups_per_cycle,1
bonito_bpu_portrait,bench_one_block_trainings_per_cycle,1
bonito_bpu_portrait,cell_area_um2,8042.3
bonito_bpu_portrait,core_area_um2,19594.6
bonito_bpu_portrait,die_area_um2,20859.9
bonito_bpu_portrait,excepted_endpoints,146
bonito_bpu_portrait,exceptions,7
bonito_bpu_portrait,hold_slack_ns,0.004869
bonito_bpu_portrait,max_delays_ns,1
bonito_bpu_portrait,period_ns,1.06667
bonito_bpu_portrait,portrait_aspect,1.61597
bonito_bpu_portrait,power_mw,82.5477
bonito_bpu_portrait,setup_slack_ns,0.02879
bonito_bpu_portrait,synth_cells,40328
bonito_bpu_portrait,timed_endpoints,52440
bonito_bpu_portrait,wire_length_um,355629
bonito_bpu_portrait_p1,bench_direction_latency,5
bonito_bpu_portrait_p1,bench_lookups_per_cycle,1
bonito_bpu_portrait_p1,bench_one_block_lookups_per_cycle,1
bonito_bpu_portrait_p1,bench_one_block_trainings_per_cycle,1
bonito_bpu_portrait_p1,cell_area_um2,8042.3
bonito_bpu_portrait_p1,core_area_um2,19594.6
bonito_bpu_portrait_p1,die_area_um2,20859.9
bonito_bpu_portrait_p1,excepted_endpoints,146
bonito_bpu_portrait_p1,exceptions,7
bonito_bpu_portrait_p1,hold_slack_ns,0.004869
bonito_bpu_portrait_p1,max_delays_ns,1
bonito_bpu_portrait_p1,period_ns,1.06667
bonito_bpu_portrait_p1,portrait_aspect,1.61597
bonito_bpu_portrait_p1,power_mw,82.6818
bonito_bpu_portrait_p1,setup_slack_ns,0.025555
bonito_bpu_portrait_p1,synth_cells,40298
bonito_bpu_portrait_p1,timed_endpoints,52442
bonito_bpu_portrait_p1,wire_length_um,356619
