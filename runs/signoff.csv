name,figure,value
dcm,bench_cycles,4089
dcm,bench_hit_translations_per_cycle,0.9965
dcm,bench_miss_node_reads_per_cycle,2.6392
dcm,bench_mixed_first_translations_per_cycle,0.83
dcm,bench_mixed_last_translations_per_cycle,0.978
dcm,bench_peak_node_reads,4
dcm,bench_workload_end_ns,4776
dcm,bench_workload_start_ns,2424
dcm,cell_area_um2,8812.53
dcm,core_area_um2,38038.8
dcm,die_area_um2,38898.1
dcm,excepted_endpoints,1096
dcm,exceptions,11
dcm,hold_slack_ns,0.002453
dcm,max_delays_ns,1.176
dcm,period_ns,1.176
dcm,power_mw,62.3222
dcm,setup_slack_ns,0.030182
dcm,synth_cells,62235
dcm,timed_endpoints,39939
dcm,wire_length_um,624566
