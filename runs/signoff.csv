name,figure,value
fde_chan,bench_bin_cycles,6
fde_chan,bench_eq_latency_cycles,34
fde_chan,cell_area_um2,702202
fde_chan,core_area_um2,2.01485e+06
fde_chan,die_area_um2,2.048e+06
fde_chan,excepted_endpoints,644
fde_chan,exceptions,8
fde_chan,hold_slack_ns,0.049258
fde_chan,max_delays_ns,8.333
fde_chan,period_ns,8.333
fde_chan,power_mw,39.4549
fde_chan,setup_slack_ns,-0.233091
fde_chan,synth_cells,89074
fde_chan,timed_endpoints,12361
fde_chan,wire_length_um,1.8856e+06
