name,figure,value
tmap,bench_symbol_cycles,15925
tmap,cell_area_um2,12131.7
tmap,core_area_um2,89739.7
tmap,die_area_um2,92357.4
tmap,excepted_endpoints,8
tmap,exceptions,6
tmap,hold_slack_ns,0.00882
tmap,max_delays_ns,0.4
tmap,period_ns,0.6779
tmap,power_mw,95.9768
tmap,setup_slack_ns,0.019771
tmap,synth_cells,64686
tmap,timed_endpoints,70098
tmap,wire_length_um,1.04489e+06
tmap-eco,bench_symbol_cycles,15925
tmap-eco,bench_write_refused_cycles,3
tmap-eco,cell_area_um2,12142.1
tmap-eco,core_area_um2,89739.7
tmap-eco,die_area_um2,92357.4
tmap-eco,eco_cells,88
tmap-eco,excepted_endpoints,8
tmap-eco,exceptions,6
tmap-eco,hold_slack_ns,0.00882
tmap-eco,max_delays_ns,0.4
tmap-eco,period_ns,0.6779
tmap-eco,power_mw,96.0368
tmap-eco,setup_slack_ns,0.016773
tmap-eco,synth_cells,65325
tmap-eco,timed_endpoints,70106
tmap-eco,wire_length_um,1.04656e+06
