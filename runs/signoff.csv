name,figure,value
urtite_mnt,bench_bist_cycles,5396
urtite_mnt,bench_cycles,125292
urtite_mnt,bench_drop_count,0
urtite_mnt,bench_engine_latency_cycles,29
urtite_mnt,bench_engines,8
urtite_mnt,bench_power_end_ns,90873
urtite_mnt,bench_power_start_ns,85634
urtite_mnt,bench_refresh_cycles,493
urtite_mnt,bench_samples_per_cycle,4
urtite_mnt,bench_workload_end_ns,90873
urtite_mnt,bench_workload_start_ns,82447
urtite_mnt,cell_area_um2,15708
urtite_mnt,core_area_um2,37142.3
urtite_mnt,die_area_um2,38869.7
urtite_mnt,excepted_endpoints,11660
urtite_mnt,exceptions,36
urtite_mnt,hold_slack_ns,0.012551
urtite_mnt,max_delays_ns,30.7407
urtite_mnt,period_ns,0.7407
urtite_mnt,power_mw,126.291
urtite_mnt,setup_slack_ns,0.011445
urtite_mnt,synth_cells,105337
urtite_mnt,timed_endpoints,110236
urtite_mnt,wire_length_um,660117
urtite_mnt,zone_refresh_work,3944
urtite_mnt_eco,bench_bist_cycles,5395
urtite_mnt_eco,bench_cycles,125292
urtite_mnt_eco,bench_drop_count,0
urtite_mnt_eco,bench_engine_latency_cycles,29
urtite_mnt_eco,bench_engines,8
urtite_mnt_eco,bench_power_end_ns,90873
urtite_mnt_eco,bench_power_start_ns,85634
urtite_mnt_eco,bench_refresh_cycles,493
urtite_mnt_eco,bench_samples_per_cycle,4
urtite_mnt_eco,bench_workload_end_ns,90873
urtite_mnt_eco,bench_workload_start_ns,82447
urtite_mnt_eco,cell_area_um2,15722
urtite_mnt_eco,core_area_um2,37142.3
urtite_mnt_eco,die_area_um2,38869.7
urtite_mnt_eco,excepted_endpoints,11664
urtite_mnt_eco,exceptions,36
urtite_mnt_eco,hold_slack_ns,0.012551
urtite_mnt_eco,max_delays_ns,30.7407
urtite_mnt_eco,period_ns,0.7407
urtite_mnt_eco,power_mw,126.318
urtite_mnt_eco,setup_slack_ns,0.011434
urtite_mnt_eco,synth_cells,104769
urtite_mnt_eco,timed_endpoints,110244
urtite_mnt_eco,wire_length_um,663149
urtite_mnt_eco,zone_refresh_work,3944
