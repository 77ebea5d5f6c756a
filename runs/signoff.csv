name,figure,value
bonito_bpu,bench_direction_latency,5
bonito_bpu,bench_lookups_per_cycle,1
bonito_bpu,bench_one_block_lookups_per_cycle,1
bonito_bpu,bench_one_block_trainings_per_cycle,1
bonito_bpu,cell_area_um2,7773.02
bonito_bpu,core_area_um2,17020.1
bonito_bpu,die_area_um2,18195.8
bonito_bpu,excepted_endpoints,100
bonito_bpu,exceptions,7
bonito_bpu,hold_slack_ns,0.007756
bonito_bpu,max_delays_ns,1
bonito_bpu,period_ns,1.06667
bonito_bpu,power_mw,82.7416
bonito_bpu,setup_slack_ns,0.072759
bonito_bpu,synth_cells,39882
bonito_bpu,timed_endpoints,42212
bonito_bpu,wire_length_um,347995
