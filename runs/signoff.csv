name,figure,value
hre,bench_cycles,5871
hre,bench_name_latency_beside_merge_max,46
hre,bench_throughput_aligned_26_pct,100
hre,bench_throughput_aligned_27_pct,100
hre,bench_throughput_aligned_pct,100
hre,bench_throughput_complete_merge_pct,102.44
hre,bench_throughput_complete_pct,110.69
hre,bench_throughput_gaps_pct,113.74
hre,bench_throughput_pct,117.48
hre,bench_throughput_short_pct,166.96
hre,bench_throughput_two_reads_mixed_pct,113.48
hre,bench_throughput_two_reads_pct,122.45
hre,bench_throughput_two_reads_same_pct,111.89
hre,bench_throughput_whole_pct,125
hre,bench_verdict_latency_max,7
hre,cell_area_um2,12596.5
hre,core_area_um2,106389
hre,die_area_um2,108843
hre,excepted_endpoints,2144
hre,exceptions,6
hre,hold_slack_ns,0.009257
hre,max_delays_ns,11
hre,period_ns,1
hre,power_mw,138.117
hre,setup_slack_ns,0.014941
hre,synth_cells,60222
hre,timed_endpoints,71134
hre,wire_length_um,1.53101e+06
hre_eco,bench_cycles,5871
hre_eco,bench_name_latency_beside_merge_max,46
hre_eco,bench_throughput_aligned_26_pct,100
hre_eco,bench_throughput_aligned_27_pct,100
hre_eco,bench_throughput_aligned_pct,100
hre_eco,bench_throughput_complete_merge_pct,102.44
hre_eco,bench_throughput_complete_pct,110.69
hre_eco,bench_throughput_gaps_pct,113.74
hre_eco,bench_throughput_pct,117.48
hre_eco,bench_throughput_short_pct,166.96
hre_eco,bench_throughput_two_reads_mixed_pct,113.48
hre_eco,bench_throughput_two_reads_pct,122.45
hre_eco,bench_throughput_two_reads_same_pct,111.89
hre_eco,bench_throughput_whole_pct,125
hre_eco,bench_verdict_latency_max,7
hre_eco,cell_area_um2,12645.3
hre_eco,core_area_um2,106389
hre_eco,die_area_um2,108843
hre_eco,eco_cells,371
hre_eco,excepted_endpoints,2144
hre_eco,exceptions,6
hre_eco,hold_slack_ns,0.009267
hre_eco,max_delays_ns,11
hre_eco,period_ns,1
hre_eco,power_mw,138.287
hre_eco,setup_slack_ns,0.014997
hre_eco,synth_cells,60102
hre_eco,timed_endpoints,71146
hre_eco,wire_length_um,1.54128e+06
