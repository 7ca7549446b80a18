name,figure,value
fxs,bench_throughput_gblocks_s,28.209
fxs,cell_area_um2,19635.7
fxs,core_area_um2,71520.3
fxs,die_area_um2,74534
fxs,excepted_endpoints,9266
fxs,exceptions,31
fxs,hold_slack_ns,0.011392
fxs,max_delays_ns,6.652
fxs,period_ns,0.709
fxs,power_mw,331.845
fxs,setup_slack_ns,0.039937
fxs,synth_cells,96824
fxs,timed_endpoints,186344
fxs,wire_length_um,1.26138e+06
