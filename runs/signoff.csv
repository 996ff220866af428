name,figure,value
tsc,bench_deskew_skew_words,3
tsc,bench_deskew_wander_words,1
tsc,bench_lost_words,0
tsc,bench_pilot_latency_cycles,86
tsc,bench_symbol_output_cycles,2048
tsc,cell_area_um2,14213.3
tsc,core_area_um2,50462.5
tsc,die_area_um2,52475.8
tsc,excepted_endpoints,820
tsc,exceptions,13
tsc,hold_slack_ns,0.004491
tsc,max_delays_ns,1.489
tsc,period_ns,0.8889
tsc,power_mw,145.522
tsc,setup_slack_ns,0.012904
tsc,synth_cells,77118
tsc,timed_endpoints,58908
tsc,wire_length_um,737858
tsc-eco,bench_deskew_skew_words,3
tsc-eco,bench_deskew_wander_words,1
tsc-eco,bench_lost_words,0
tsc-eco,bench_pilot_latency_cycles,86
tsc-eco,bench_symbol_output_cycles,2048
tsc-eco,cell_area_um2,14217
tsc-eco,core_area_um2,50462.5
tsc-eco,die_area_um2,52475.8
tsc-eco,excepted_endpoints,820
tsc-eco,exceptions,13
tsc-eco,hold_slack_ns,0.00447
tsc-eco,max_delays_ns,1.489
tsc-eco,period_ns,0.8889
tsc-eco,power_mw,145.522
tsc-eco,setup_slack_ns,0.012905
tsc-eco,synth_cells,77118
tsc-eco,timed_endpoints,58908
tsc-eco,wire_length_um,738075
