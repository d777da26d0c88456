name,figure,value
engine,bench_kp_cycles,144
engine,bench_mkps,29.62
engine,cell_area_um2,3296.29
engine,core_area_um2,135238
engine,die_area_um2,136082
engine,die_aspect,1.99215
engine,excepted_endpoints,1739
engine,exceptions,70
engine,hold_slack_ns,0.009162
engine,max_delays_ns,22.829
engine,period_ns,0.943
engine,power_mw,468.981
engine,setup_slack_ns,0.017469
engine,synth_cells,13626
engine,timed_endpoints,60950
engine,wire_length_um,338520
lane,bench_kp_cycles,144
lane,bench_mkps,29.62
lane,cell_area_um2,5955.65
lane,core_area_um2,17630.1
lane,die_area_um2,17924.2
lane,excepted_endpoints,6805
lane,exceptions,36
lane,hold_slack_ns,0.014968
lane,max_delays_ns,0.943
lane,period_ns,0.943
lane,power_mw,77.2451
lane,setup_slack_ns,0.012576
lane,synth_cells,37613
lane,timed_endpoints,55832
lane,wire_length_um,346566
