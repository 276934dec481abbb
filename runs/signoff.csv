name,figure,value
csce,bench_est_subframe_cycles,24000
csce,bench_fifo_max,8
csce,bench_restart_cycles_max,2
csce,cell_area_um2,1.14068e+06
csce,core_area_um2,4.59645e+06
csce,die_area_um2,4.68874e+06
csce,excepted_endpoints,796
csce,exceptions,12
csce,hold_slack_ns,-0.104668
csce,max_delays_ns,12.698
csce,multicycles,3
csce,period_ns,12.698
csce,power_mw,199.001
csce,setup_slack_ns,0.267578
csce,synth_cells,59327
csce,timed_endpoints,105284
csce,wire_length_um,4.86101e+06
