name,figure,value
mie,bench_cycles_per_line,54.65
mie,bench_cycles_per_line_background,73.42
mie,bench_verdict_cycles,56
mie,cell_area_um2,945755
mie,core_area_um2,6.58404e+06
mie,die_area_um2,6.69878e+06
mie,excepted_endpoints,8078
mie,exceptions,18
mie,hold_slack_ns,0.080106
mie,max_delays_ns,32.82
mie,period_ns,12.82
mie,power_mw,120.11
mie,setup_slack_ns,1.07624
mie,synth_cells,63449
mie,timed_endpoints,83084
mie,wire_length_um,5.98519e+06
mie_eco,bench_cycles_per_line,54.65
mie_eco,bench_cycles_per_line_background,125.7
mie_eco,bench_verdict_cycles,56
mie_eco,cell_area_um2,946034
mie_eco,core_area_um2,6.58404e+06
mie_eco,die_area_um2,6.69878e+06
mie_eco,eco_cells,40
mie_eco,excepted_endpoints,8082
mie_eco,exceptions,18
mie_eco,hold_slack_ns,0.080028
mie_eco,max_delays_ns,32.82
mie_eco,period_ns,12.82
mie_eco,power_mw,120.123
mie_eco,setup_slack_ns,1.07657
mie_eco,synth_cells,64294
mie_eco,timed_endpoints,83092
mie_eco,wire_length_um,5.9921e+06
