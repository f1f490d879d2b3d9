name,figure,value
bpm,bench_strobe_latency_cycles,8
bpm,bench_symbol_egress_cycles,6551
bpm,bench_workload_symbols,5
bpm,cell_area_um2,10710.8
bpm,core_area_um2,65001.1
bpm,die_area_um2,67231.3
bpm,excepted_endpoints,2050
bpm,exceptions,8
bpm,hold_slack_ns,0.007887
bpm,max_delays_ns,1.80845
bpm,multicycles,3
bpm,period_ns,0.90422
bpm,power_mw,68.5062
bpm,setup_slack_ns,0.105424
bpm,synth_cells,51136
bpm,timed_endpoints,69702
bpm,wire_length_um,859276
bpm_eco,bench_strobe_latency_cycles,8
bpm_eco,bench_symbol_egress_cycles,6551
bpm_eco,bench_workload_symbols,5
bpm_eco,cell_area_um2,10710.8
bpm_eco,core_area_um2,65001.1
bpm_eco,die_area_um2,67231.3
bpm_eco,excepted_endpoints,2050
bpm_eco,exceptions,8
bpm_eco,hold_slack_ns,0.007887
bpm_eco,max_delays_ns,1.80845
bpm_eco,multicycles,3
bpm_eco,period_ns,0.90422
bpm_eco,power_mw,68.5063
bpm_eco,setup_slack_ns,0.105424
bpm_eco,synth_cells,51176
bpm_eco,timed_endpoints,69702
bpm_eco,wire_length_um,859394
