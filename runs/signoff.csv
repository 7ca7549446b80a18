name,figure,value
fxs,bench_throughput_gblocks_s,28.209
fxs,cell_area_um2,18996.8
fxs,core_area_um2,72847
fxs,die_area_um2,75889.7
fxs,excepted_endpoints,9234
fxs,exceptions,31
fxs,hold_slack_ns,0.00498
fxs,max_delays_ns,6.652
fxs,period_ns,0.709
fxs,power_mw,323.744
fxs,setup_slack_ns,0.032522
fxs,synth_cells,93331
fxs,timed_endpoints,186218
fxs,wire_length_um,1.14854e+06
