name,figure,value
qrd_tile,bench_cycles,6123
qrd_tile,bench_matrix_interval_cycles,12
qrd_tile,cell_area_um2,6081.7
qrd_tile,core_area_um2,10749.5
qrd_tile,die_area_um2,11202.1
qrd_tile,excepted_endpoints,1612
qrd_tile,exceptions,3
qrd_tile,hold_slack_ns,0.00481
qrd_tile,max_delays_ns,2.0345
qrd_tile,period_ns,1.01725
qrd_tile,power_mw,24.9646
qrd_tile,setup_slack_ns,0.015654
qrd_tile,synth_cells,40811
qrd_tile,timed_endpoints,23962
qrd_tile,wire_length_um,209605
qrd_top,bench_cycles,6123
qrd_top,bench_matrix_interval_cycles,12
qrd_top,cell_area_um2,4597.34
qrd_top,core_area_um2,223688
qrd_top,die_area_um2,224604
qrd_top,excepted_endpoints,14
qrd_top,exceptions,9
qrd_top,hold_slack_ns,0.006083
qrd_top,max_delays_ns,3.05175
qrd_top,period_ns,1.01725
qrd_top,power_mw,469.824
qrd_top,setup_slack_ns,0.054094
qrd_top,synth_cells,23851
qrd_top,timed_endpoints,36627
qrd_top,wire_length_um,273630
