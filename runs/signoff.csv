name,figure,value
mie,bench_cycles_per_line,54.65
mie,bench_cycles_per_line_background,73.42
mie,bench_verdict_cycles,56
mie,cell_area_um2,958206
mie,core_area_um2,6.45354e+06
mie,die_area_um2,6.56712e+06
mie,excepted_endpoints,8078
mie,exceptions,18
mie,hold_slack_ns,0.095469
mie,max_delays_ns,32.82
mie,period_ns,12.82
mie,power_mw,91.3907
mie,setup_slack_ns,0.523565
mie,synth_cells,56635
mie,timed_endpoints,85650
mie,wire_length_um,7.24185e+06
mie_eco,bench_cycles_per_line,54.65
mie_eco,bench_cycles_per_line_background,125.7
mie_eco,bench_verdict_cycles,56
mie_eco,cell_area_um2,958768
mie_eco,core_area_um2,6.45354e+06
mie_eco,die_area_um2,6.56712e+06
mie_eco,eco_cells,72
mie_eco,excepted_endpoints,8082
mie_eco,exceptions,18
mie_eco,hold_slack_ns,0.095434
mie_eco,max_delays_ns,32.82
mie_eco,period_ns,12.82
mie_eco,power_mw,91.4141
mie_eco,setup_slack_ns,0.48454
mie_eco,synth_cells,56445
mie_eco,timed_endpoints,85658
mie_eco,wire_length_um,7.25177e+06
