name,figure,value
capelin,bench_cycles,230912
capelin,bench_mre_per_s,7.621
capelin,cell_area_um2,857141
capelin,core_area_um2,8.23349e+06
capelin,die_area_um2,1.14072e+07
capelin,excepted_endpoints,1152
capelin,exceptions,7
capelin,hold_slack_ns,0.096765
capelin,max_delays_ns,8.333
capelin,period_ns,8.333
capelin,power_mw,115.621
capelin,setup_slack_ns,0.216218
capelin,synth_cells,35977
capelin,timed_endpoints,42147
capelin,wire_length_um,6.40614e+06
eq_lane,bench_cycles,230912
eq_lane,bench_mre_per_s,7.621
eq_lane,cell_area_um2,408079
eq_lane,core_area_um2,665631
eq_lane,die_area_um2,679747
eq_lane,excepted_endpoints,0
eq_lane,exceptions,1
eq_lane,hold_slack_ns,0.093294
eq_lane,period_ns,8.333
eq_lane,power_mw,12.552
eq_lane,setup_slack_ns,0.507475
eq_lane,synth_cells,17094
eq_lane,timed_endpoints,20854
eq_lane,wire_length_um,927843
