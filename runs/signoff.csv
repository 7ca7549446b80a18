name,figure,value
fxs,bench_throughput_gblocks_s,28.209
fxs,cell_area_um2,19619.6
fxs,core_area_um2,71520.3
fxs,die_area_um2,74534
fxs,excepted_endpoints,18468
fxs,exceptions,39
fxs,hold_slack_ns,0.007432
fxs,max_delays_ns,6.652
fxs,period_ns,0.709
fxs,power_mw,340.299
fxs,setup_slack_ns,0.038712
fxs,synth_cells,96824
fxs,timed_endpoints,278039
fxs,wire_length_um,1.24865e+06
