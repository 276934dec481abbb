name,figure,value
csce,bench_est_subframe_cycles,24000
csce,bench_fifo_max,8
csce,bench_restart_cycles_max,2
csce,cell_area_um2,1.13875e+06
csce,core_area_um2,4.59645e+06
csce,die_area_um2,4.68874e+06
csce,excepted_endpoints,794
csce,exceptions,12
csce,hold_slack_ns,0.001802
csce,max_delays_ns,12.698
csce,multicycles,3
csce,period_ns,12.698
csce,power_mw,198.47
csce,setup_slack_ns,0.095163
csce,synth_cells,59646
csce,timed_endpoints,105271
csce,wire_length_um,4.89675e+06
