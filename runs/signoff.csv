name,figure,value
capelin,bench_cycles,136794
capelin,bench_mre_per_s,13.496
capelin,cell_area_um2,836034
capelin,core_area_um2,8.23349e+06
capelin,die_area_um2,1.14072e+07
capelin,excepted_endpoints,1184
capelin,exceptions,7
capelin,hold_slack_ns,0.083915
capelin,max_delays_ns,8.333
capelin,period_ns,8.333
capelin,power_mw,84.6031
capelin,setup_slack_ns,0.575352
capelin,synth_cells,27701
capelin,timed_endpoints,42420
capelin,wire_length_um,5.81869e+06
eq_lane,bench_cycles,136794
eq_lane,bench_mre_per_s,13.496
eq_lane,cell_area_um2,400796
eq_lane,core_area_um2,665631
eq_lane,die_area_um2,679747
eq_lane,excepted_endpoints,0
eq_lane,exceptions,1
eq_lane,hold_slack_ns,0.106284
eq_lane,period_ns,8.333
eq_lane,power_mw,10.4424
eq_lane,setup_slack_ns,0.261797
eq_lane,synth_cells,15054
eq_lane,timed_endpoints,20972
eq_lane,wire_length_um,879539
