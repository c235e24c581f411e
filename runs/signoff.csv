name,figure,value
qrd_tile,bench_cycles,6123
qrd_tile,bench_matrix_interval_cycles,12
qrd_tile,cell_area_um2,5993.37
qrd_tile,core_area_um2,10749.5
qrd_tile,die_area_um2,11202.1
qrd_tile,excepted_endpoints,1612
qrd_tile,exceptions,3
qrd_tile,hold_slack_ns,0.004442
qrd_tile,max_delays_ns,2.0345
qrd_tile,period_ns,1.01725
qrd_tile,power_mw,24.0778
qrd_tile,setup_slack_ns,0.014391
qrd_tile,synth_cells,40353
qrd_tile,timed_endpoints,23127
qrd_tile,wire_length_um,205408
qrd_top,bench_cycles,6123
qrd_top,bench_matrix_interval_cycles,12
qrd_top,cell_area_um2,4555.68
qrd_top,core_area_um2,223688
qrd_top,die_area_um2,224604
qrd_top,excepted_endpoints,8
qrd_top,exceptions,10
qrd_top,hold_slack_ns,0.006168
qrd_top,max_delays_ns,1.01725
qrd_top,period_ns,1.01725
qrd_top,power_mw,455.63
qrd_top,setup_slack_ns,0.031213
qrd_top,synth_cells,24001
qrd_top,timed_endpoints,30746
qrd_top,wire_length_um,270518
