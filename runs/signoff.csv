name,figure,value
ece,bench_evict_cycles_per_page,160
ece,bench_read_cycles_per_beat,1
ece,bench_read_cycles_per_beat_cancel,1.053
ece,bench_read_cycles_per_beat_two_down,1.069
ece,cell_area_um2,18456.7
ece,core_area_um2,60529.2
ece,die_area_um2,62717.3
ece,excepted_endpoints,2972
ece,exceptions,15
ece,hold_slack_ns,0.004607
ece,max_delays_ns,7.772
ece,period_ns,0.943
ece,power_mw,136.316
ece,setup_slack_ns,0.011431
ece,synth_cells,86945
ece,timed_endpoints,98388
ece,wire_length_um,1.16109e+06
