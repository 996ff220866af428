name,figure,value
tsc,bench_deskew_skew_words,3
tsc,bench_deskew_wander_words,1
tsc,bench_lost_words,0
tsc,bench_pilot_latency_cycles,58
tsc,bench_symbol_output_cycles,2048
tsc,cell_area_um2,14167.4
tsc,core_area_um2,50462.5
tsc,die_area_um2,52475.8
tsc,excepted_endpoints,820
tsc,exceptions,13
tsc,hold_slack_ns,0.002026
tsc,max_delays_ns,1.489
tsc,period_ns,0.8889
tsc,power_mw,145.135
tsc,setup_slack_ns,0.006973
tsc,synth_cells,76926
tsc,timed_endpoints,58900
tsc,wire_length_um,738054
tsc-eco,bench_deskew_skew_words,3
tsc-eco,bench_deskew_wander_words,1
tsc-eco,bench_lost_words,0
tsc-eco,bench_pilot_latency_cycles,58
tsc-eco,bench_symbol_output_cycles,2048
tsc-eco,cell_area_um2,14171.1
tsc-eco,core_area_um2,50462.5
tsc-eco,die_area_um2,52475.8
tsc-eco,excepted_endpoints,820
tsc-eco,exceptions,13
tsc-eco,hold_slack_ns,0.002261
tsc-eco,max_delays_ns,1.489
tsc-eco,period_ns,0.8889
tsc-eco,power_mw,145.138
tsc-eco,setup_slack_ns,0.006973
tsc-eco,synth_cells,76926
tsc-eco,timed_endpoints,58900
tsc-eco,wire_length_um,738177
