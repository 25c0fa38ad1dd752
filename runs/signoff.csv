name,figure,value
tical,bench_comparison_interval_cycles,2
tical,bench_correction_latency_cycles,6
tical,bench_update_loop_cycles,4
tical,cell_area_um2,814699
tical,core_area_um2,5.79449e+06
tical,die_area_um2,5.91897e+06
tical,excepted_endpoints,488
tical,exceptions,28
tical,hold_slack_ns,0.088049
tical,max_delays_ns,9.523
tical,period_ns,9.523
tical,power_mw,154.453
tical,setup_slack_ns,1.25604
tical,synth_cells,51286
tical,timed_endpoints,66826
tical,wire_length_um,5.012e+06
tical920,bench_comparison_interval_cycles,2
tical920,bench_correction_latency_cycles,6
tical920,bench_update_loop_cycles,4
tical920,cell_area_um2,814699
tical920,core_area_um2,5.79449e+06
tical920,die_area_um2,5.91897e+06
tical920,excepted_endpoints,488
tical920,exceptions,28
tical920,hold_slack_ns,0.088049
tical920,max_delays_ns,8.695
tical920,period_ns,8.695
tical920,power_mw,162.2
tical920,setup_slack_ns,0.428036
tical920,synth_cells,51286
tical920,timed_endpoints,66826
tical920,wire_length_um,5.012e+06
