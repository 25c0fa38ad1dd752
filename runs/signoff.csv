name,figure,value
tical,bench_comparison_interval_cycles,2
tical,bench_correction_latency_cycles,6
tical,bench_update_loop_cycles,4
tical,cell_area_um2,817334
tical,core_area_um2,5.79508e+06
tical,die_area_um2,5.91957e+06
tical,excepted_endpoints,488
tical,exceptions,28
tical,hold_slack_ns,0.038047
tical,max_delays_ns,9.523
tical,period_ns,9.523
tical,power_mw,154.763
tical,setup_slack_ns,1.18519
tical,synth_cells,52372
tical,timed_endpoints,67486
tical,wire_length_um,5.05026e+06
tical920,bench_comparison_interval_cycles,2
tical920,bench_correction_latency_cycles,6
tical920,bench_update_loop_cycles,4
tical920,cell_area_um2,817334
tical920,core_area_um2,5.79508e+06
tical920,die_area_um2,5.91957e+06
tical920,excepted_endpoints,488
tical920,exceptions,28
tical920,hold_slack_ns,0.038047
tical920,max_delays_ns,8.695
tical920,period_ns,8.695
tical920,power_mw,162.54
tical920,setup_slack_ns,0.403812
tical920,synth_cells,52372
tical920,timed_endpoints,67486
tical920,wire_length_um,5.05026e+06
