name,figure,value
fde_chan,bench_bin_cycles,6
fde_chan,bench_eq_latency_cycles,32
fde_chan,cell_area_um2,703236
fde_chan,core_area_um2,2.06762e+06
fde_chan,die_area_um2,2.10432e+06
fde_chan,excepted_endpoints,676
fde_chan,exceptions,8
fde_chan,hold_slack_ns,0.04641
fde_chan,max_delays_ns,8.333
fde_chan,period_ns,8.333
fde_chan,power_mw,26.8985
fde_chan,setup_slack_ns,0.030418
fde_chan,synth_cells,87092
fde_chan,timed_endpoints,12414
fde_chan,wire_length_um,1.98227e+06
fde_chan_eco,bench_bin_cycles,6
fde_chan_eco,bench_eq_latency_cycles,34
fde_chan_eco,cell_area_um2,707342
fde_chan_eco,core_area_um2,2.06762e+06
fde_chan_eco,die_area_um2,2.10432e+06
fde_chan_eco,excepted_endpoints,650
fde_chan_eco,exceptions,8
fde_chan_eco,hold_slack_ns,0.069025
fde_chan_eco,max_delays_ns,8.333
fde_chan_eco,period_ns,8.333
fde_chan_eco,power_mw,38.6786
fde_chan_eco,setup_slack_ns,0.080725
fde_chan_eco,synth_cells,89732
fde_chan_eco,timed_endpoints,12364
fde_chan_eco,wire_length_um,1.97855e+06
fde_top,bench_bin_cycles,6
fde_top,bench_eq_latency_cycles,33
fde_top,bench_queued_pilot_cycles,512
fde_top,cell_area_um2,222674
fde_top,core_area_um2,1.50663e+07
fde_top,die_area_um2,1.50852e+07
fde_top,excepted_endpoints,888
fde_top,exceptions,16
fde_top,hold_slack_ns,0.063951
fde_top,max_delays_ns,8
fde_top,period_ns,8.333
fde_top,power_mw,115.491
fde_top,setup_slack_ns,0.741686
fde_top,synth_cells,13170
fde_top,timed_endpoints,7033
fde_top,wire_length_um,1.34231e+06
fde_top_eco,bench_bin_cycles,6
fde_top_eco,bench_eq_latency_cycles,34
fde_top_eco,bench_queued_pilot_cycles,511
fde_top_eco,cell_area_um2,220600
fde_top_eco,core_area_um2,1.50663e+07
fde_top_eco,die_area_um2,1.50852e+07
fde_top_eco,excepted_endpoints,872
fde_top_eco,exceptions,16
fde_top_eco,hold_slack_ns,0.038645
fde_top_eco,max_delays_ns,8
fde_top_eco,period_ns,8.333
fde_top_eco,power_mw,164.616
fde_top_eco,setup_slack_ns,0.278924
fde_top_eco,synth_cells,13235
fde_top_eco,timed_endpoints,7017
fde_top_eco,wire_length_um,1.35259e+06
