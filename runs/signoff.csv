name,figure,value
ece,bench_evict_cycles_per_page,160
ece,bench_read_cycles_per_beat,1
ece,bench_read_cycles_per_beat_cancel,1
ece,bench_read_cycles_per_beat_two_down,1
ece,cell_area_um2,22537.8
ece,core_area_um2,60529.2
ece,die_area_um2,62717.3
ece,excepted_endpoints,2972
ece,exceptions,15
ece,hold_slack_ns,0.010348
ece,max_delays_ns,7.772
ece,period_ns,0.943
ece,power_mw,135.309
ece,setup_slack_ns,0.014059
ece,synth_cells,88865
ece,timed_endpoints,135042
ece,wire_length_um,1.32649e+06
ece_b0,bench_evict_cycles_per_page,160
ece_b0,bench_read_cycles_per_beat,1
ece_b0,bench_read_cycles_per_beat_cancel,1
ece_b0,bench_read_cycles_per_beat_two_down,1
ece_b0,cell_area_um2,22549.9
ece_b0,core_area_um2,60529.2
ece_b0,die_area_um2,62717.3
ece_b0,excepted_endpoints,2972
ece_b0,exceptions,15
ece_b0,hold_slack_ns,0.004844
ece_b0,max_delays_ns,7.772
ece_b0,period_ns,0.943
ece_b0,power_mw,135.313
ece_b0,setup_slack_ns,0.012774
ece_b0,synth_cells,88865
ece_b0,timed_endpoints,135042
ece_b0,wire_length_um,1.32763e+06
