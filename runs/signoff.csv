name,figure,value
urtite_mnt,bench_bist_cycles,5395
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
urtite_mnt,cell_area_um2,15770.3
urtite_mnt,core_area_um2,37142.3
urtite_mnt,die_area_um2,38869.7
urtite_mnt,excepted_endpoints,12220
urtite_mnt,exceptions,36
urtite_mnt,hold_slack_ns,0.010857
urtite_mnt,max_delays_ns,30.7407
urtite_mnt,period_ns,0.7407
urtite_mnt,power_mw,112.779
urtite_mnt,setup_slack_ns,0.026846
urtite_mnt,synth_cells,101993
urtite_mnt,timed_endpoints,111856
urtite_mnt,wire_length_um,649958
urtite_mnt,zone_refresh_work,3944
