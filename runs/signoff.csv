name,figure,value
bpm,bench_strobe_latency_cycles,8
bpm,bench_symbol_egress_cycles,6551
bpm,bench_workload_symbols,5
bpm,cell_area_um2,10562.1
bpm,core_area_um2,65001.1
bpm,die_area_um2,67231.3
bpm,excepted_endpoints,2050
bpm,exceptions,8
bpm,hold_slack_ns,0.006702
bpm,max_delays_ns,1.80845
bpm,multicycles,3
bpm,period_ns,0.90422
bpm,power_mw,69.3056
bpm,setup_slack_ns,0.152947
bpm,synth_cells,52404
bpm,timed_endpoints,69758
bpm,wire_length_um,844888
bpm_1228,bench_strobe_latency_cycles,8
bpm_1228,bench_symbol_egress_cycles,6551
bpm_1228,bench_workload_symbols,5
bpm_1228,cell_area_um2,10562.1
bpm_1228,core_area_um2,65001.1
bpm_1228,die_area_um2,67231.3
bpm_1228,excepted_endpoints,2050
bpm_1228,exceptions,8
bpm_1228,hold_slack_ns,0.006702
bpm_1228,max_delays_ns,1.80845
bpm_1228,multicycles,3
bpm_1228,period_ns,0.8138
bpm_1228,power_mw,76.6299
bpm_1228,setup_slack_ns,0.062527
bpm_1228,synth_cells,52404
bpm_1228,timed_endpoints,69758
bpm_1228,wire_length_um,844888
bpm_square,bench_strobe_latency_cycles,8
bpm_square,bench_symbol_egress_cycles,6551
bpm_square,bench_workload_symbols,5
bpm_square,cell_area_um2,10680.9
bpm_square,core_area_um2,55940.5
bpm_square,die_area_um2,58002.7
bpm_square,excepted_endpoints,2050
bpm_square,exceptions,8
bpm_square,hold_slack_ns,0.006743
bpm_square,max_delays_ns,1.80845
bpm_square,multicycles,3
bpm_square,period_ns,0.90422
bpm_square,power_mw,69.6391
bpm_square,setup_slack_ns,0.1524
bpm_square,synth_cells,52404
bpm_square,timed_endpoints,69758
bpm_square,wire_length_um,810458
bpm_square_1228,bench_strobe_latency_cycles,8
bpm_square_1228,bench_symbol_egress_cycles,6551
bpm_square_1228,bench_workload_symbols,5
bpm_square_1228,cell_area_um2,10680.9
bpm_square_1228,core_area_um2,55940.5
bpm_square_1228,die_area_um2,58002.7
bpm_square_1228,excepted_endpoints,2050
bpm_square_1228,exceptions,8
bpm_square_1228,hold_slack_ns,0.006743
bpm_square_1228,max_delays_ns,1.80845
bpm_square_1228,multicycles,3
bpm_square_1228,period_ns,0.8138
bpm_square_1228,power_mw,76.9689
bpm_square_1228,setup_slack_ns,0.06198
bpm_square_1228,synth_cells,52404
bpm_square_1228,timed_endpoints,69758
bpm_square_1228,wire_length_um,810458
