name,figure,value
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
