name,figure,value
engine,bench_kp_cycles,144
engine,bench_mkps,29.62
engine,cell_area_um2,3347.07
engine,core_area_um2,135295
engine,die_area_um2,136138
engine,die_aspect,1.99298
engine,excepted_endpoints,1738
engine,exceptions,70
engine,hold_slack_ns,0.010013
engine,max_delays_ns,22.829
engine,period_ns,0.943
engine,power_mw,469.269
engine,setup_slack_ns,0.014151
engine,synth_cells,13614
engine,timed_endpoints,60949
engine,wire_length_um,341452
lane,bench_kp_cycles,144
lane,bench_mkps,29.62
lane,cell_area_um2,5995.25
lane,core_area_um2,17653.5
lane,die_area_um2,17947.8
lane,excepted_endpoints,6825
lane,exceptions,36
lane,hold_slack_ns,0.012906
lane,max_delays_ns,0.943
lane,period_ns,0.943
lane,power_mw,77.2887
lane,setup_slack_ns,0.020118
lane,synth_cells,37793
lane,timed_endpoints,55454
lane,wire_length_um,346975
