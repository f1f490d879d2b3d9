name,figure,value
bpm,bench_strobe_latency_cycles,8
bpm,bench_symbol_egress_cycles,6551
bpm,bench_workload_symbols,5
bpm,cell_area_um2,10453.4
bpm,core_area_um2,65001.1
bpm,die_area_um2,67231.3
bpm,excepted_endpoints,2050
bpm,exceptions,8
bpm,hold_slack_ns,0.0055
bpm,max_delays_ns,1.80845
bpm,multicycles,3
bpm,period_ns,0.90422
bpm,power_mw,68.1199
bpm,setup_slack_ns,0.069594
bpm,synth_cells,51136
bpm,timed_endpoints,69494
bpm,wire_length_um,852722
