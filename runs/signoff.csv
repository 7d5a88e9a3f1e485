name,figure,value
dcm,bench_cycles,4089
dcm,bench_hit_translations_per_cycle,0.9965
dcm,bench_miss_node_reads_per_cycle,2.6392
dcm,bench_mixed_first_translations_per_cycle,0.83
dcm,bench_mixed_last_translations_per_cycle,0.978
dcm,bench_peak_node_reads,4
dcm,bench_workload_end_ns,4776
dcm,bench_workload_start_ns,2424
dcm,cell_area_um2,8954.8
dcm,core_area_um2,38038.8
dcm,die_area_um2,38898.1
dcm,excepted_endpoints,1096
dcm,exceptions,11
dcm,hold_slack_ns,0.006897
dcm,max_delays_ns,1.176
dcm,period_ns,1.176
dcm,power_mw,62.4967
dcm,setup_slack_ns,0.040568
dcm,synth_cells,62514
dcm,timed_endpoints,39939
dcm,wire_length_um,606876
dcm_eco,bench_cycles,4089
dcm_eco,bench_hit_translations_per_cycle,0.9965
dcm_eco,bench_miss_node_reads_per_cycle,2.6392
dcm_eco,bench_mixed_first_translations_per_cycle,0.83
dcm_eco,bench_mixed_last_translations_per_cycle,0.978
dcm_eco,bench_peak_node_reads,4
dcm_eco,bench_workload_end_ns,4776
dcm_eco,bench_workload_start_ns,2424
dcm_eco,cell_area_um2,9091.58
dcm_eco,core_area_um2,38038.8
dcm_eco,die_area_um2,38898.1
dcm_eco,excepted_endpoints,1096
dcm_eco,exceptions,11
dcm_eco,hold_slack_ns,0.006278
dcm_eco,max_delays_ns,1.176
dcm_eco,period_ns,1.176
dcm_eco,power_mw,62.6647
dcm_eco,setup_slack_ns,0.030857
dcm_eco,synth_cells,62514
dcm_eco,timed_endpoints,39939
dcm_eco,wire_length_um,609023
