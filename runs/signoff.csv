name,figure,value
capelin,bench_cycles,231103
capelin,bench_mre_per_s,7.615
capelin,cell_area_um2,968715
capelin,core_area_um2,8.41473e+06
capelin,die_area_um2,1.15895e+07
capelin,excepted_endpoints,1080
capelin,exceptions,7
capelin,hold_slack_ns,0.096205
capelin,max_delays_ns,8.333
capelin,period_ns,8.333
capelin,power_mw,118.384
capelin,setup_slack_ns,0.157951
capelin,synth_cells,42238
capelin,timed_endpoints,45408
capelin,wire_length_um,6.87874e+06
eq_lane,bench_cycles,231103
eq_lane,bench_mre_per_s,7.615
eq_lane,cell_area_um2,408079
eq_lane,core_area_um2,665631
eq_lane,die_area_um2,679747
eq_lane,excepted_endpoints,0
eq_lane,exceptions,1
eq_lane,hold_slack_ns,0.093294
eq_lane,period_ns,8.333
eq_lane,power_mw,12.5493
eq_lane,setup_slack_ns,0.507475
eq_lane,synth_cells,17094
eq_lane,timed_endpoints,20854
eq_lane,wire_length_um,927843
