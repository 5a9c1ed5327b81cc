name,figure,value
hre,bench_cycles,6285
hre,bench_throughput_complete_pct,110.69
hre,bench_throughput_pct,119.76
hre,bench_throughput_short_pct,166.96
hre,bench_throughput_two_reads_pct,111.63
hre,bench_throughput_whole_pct,125
hre,bench_verdict_latency_max,7
hre,cell_area_um2,11740.7
hre,core_area_um2,106389
hre,die_area_um2,108843
hre,excepted_endpoints,2124
hre,exceptions,6
hre,hold_slack_ns,0.008837
hre,max_delays_ns,11.176
hre,period_ns,1.176
hre,power_mw,117.686
hre,setup_slack_ns,0.112319
hre,synth_cells,56074
hre,timed_endpoints,69570
hre,wire_length_um,1.40396e+06
hre_eco,bench_cycles,6285
hre_eco,bench_throughput_complete_pct,110.69
hre_eco,bench_throughput_pct,119.76
hre_eco,bench_throughput_short_pct,166.96
hre_eco,bench_throughput_two_reads_pct,111.63
hre_eco,bench_throughput_whole_pct,125
hre_eco,bench_verdict_latency_max,7
hre_eco,cell_area_um2,11755.5
hre_eco,core_area_um2,106389
hre_eco,die_area_um2,108843
hre_eco,eco_cells,113
hre_eco,excepted_endpoints,2124
hre_eco,exceptions,6
hre_eco,hold_slack_ns,0.008837
hre_eco,max_delays_ns,11.176
hre_eco,period_ns,1.176
hre_eco,power_mw,117.698
hre_eco,setup_slack_ns,0.10306
hre_eco,synth_cells,56545
hre_eco,timed_endpoints,69570
hre_eco,wire_length_um,1.40586e+06
