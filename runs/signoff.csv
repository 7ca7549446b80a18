name,figure,value
fxs,bench_throughput_gblocks_s,28.209
fxs,cell_area_um2,19387.7
fxs,core_area_um2,71520.3
fxs,die_area_um2,74534
fxs,excepted_endpoints,18468
fxs,exceptions,39
fxs,hold_slack_ns,0.010376
fxs,max_delays_ns,6.652
fxs,period_ns,0.709
fxs,power_mw,338.062
fxs,setup_slack_ns,0.020908
fxs,synth_cells,96948
fxs,timed_endpoints,278039
fxs,wire_length_um,1.15909e+06
