name,figure,value
mie,bench_cycles_per_line,54.66
mie,bench_cycles_per_line_background,92.7
mie,bench_verdict_cycles,56
mie,cell_area_um2,960512
mie,core_area_um2,6.5773e+06
mie,die_area_um2,6.69196e+06
mie,excepted_endpoints,8112
mie,exceptions,18
mie,hold_slack_ns,0.084821
mie,max_delays_ns,32.82
mie,period_ns,12.82
mie,power_mw,92.4488
mie,setup_slack_ns,0.799794
mie,synth_cells,56489
mie,timed_endpoints,85746
mie,wire_length_um,7.67352e+06
mie_eco,bench_cycles_per_line,54.66
mie_eco,bench_cycles_per_line_background,186.86
mie_eco,bench_verdict_cycles,56
mie_eco,cell_area_um2,960844
mie_eco,core_area_um2,6.5773e+06
mie_eco,die_area_um2,6.69196e+06
mie_eco,eco_cells,55
mie_eco,excepted_endpoints,8116
mie_eco,exceptions,18
mie_eco,hold_slack_ns,0.085147
mie_eco,max_delays_ns,32.82
mie_eco,period_ns,12.82
mie_eco,power_mw,92.4679
mie_eco,setup_slack_ns,0.833514
mie_eco,synth_cells,56628
mie_eco,timed_endpoints,85754
mie_eco,wire_length_um,7.68265e+06
