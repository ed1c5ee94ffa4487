name,figure,value
tmap,bench_symbol_cycles,15925
tmap,cell_area_um2,12109.6
tmap,core_area_um2,89739.7
tmap,die_area_um2,92357.4
tmap,excepted_endpoints,8
tmap,exceptions,6
tmap,hold_slack_ns,0.009534
tmap,max_delays_ns,0.4
tmap,period_ns,0.6779
tmap,power_mw,95.5889
tmap,setup_slack_ns,0.01373
tmap,synth_cells,64734
tmap,timed_endpoints,70058
tmap,wire_length_um,1.07594e+06
tmap-eco,bench_symbol_cycles,15925
tmap-eco,bench_write_refused_cycles,3
tmap-eco,cell_area_um2,12127.6
tmap-eco,core_area_um2,89739.7
tmap-eco,die_area_um2,92357.4
tmap-eco,eco_cells,92
tmap-eco,excepted_endpoints,8
tmap-eco,exceptions,6
tmap-eco,hold_slack_ns,0.007681
tmap-eco,max_delays_ns,0.4
tmap-eco,period_ns,0.6779
tmap-eco,power_mw,95.6612
tmap-eco,setup_slack_ns,0.010444
tmap-eco,synth_cells,65207
tmap-eco,timed_endpoints,70066
tmap-eco,wire_length_um,1.0604e+06
