name,figure,value
hre,bench_cycles,6714
hre,bench_throughput_pct,111.69
hre,bench_throughput_short_pct,166.96
hre,cell_area_um2,11101.4
hre,core_area_um2,106389
hre,die_area_um2,108843
hre,excepted_endpoints,2098
hre,exceptions,6
hre,hold_slack_ns,0.01087
hre,max_delays_ns,11.176
hre,period_ns,1.176
hre,power_mw,116.524
hre,setup_slack_ns,0.052282
hre,synth_cells,51780
hre,timed_endpoints,68216
hre,wire_length_um,1.30296e+06
