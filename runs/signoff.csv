name,figure,value
tical,bench_comparison_interval_cycles,2
tical,bench_correction_latency_cycles,6
tical,bench_update_loop_cycles,4
tical,cell_area_um2,780472
tical,core_area_um2,5.79034e+06
tical,die_area_um2,5.91476e+06
tical,excepted_endpoints,488
tical,exceptions,23
tical,hold_slack_ns,0.046088
tical,max_delays_ns,9.523
tical,period_ns,9.523
tical,power_mw,149.071
tical,setup_slack_ns,0.699143
tical,synth_cells,50662
tical,timed_endpoints,44933
tical,wire_length_um,4.45031e+06
tical-eco1,bench_comparison_interval_cycles,2
tical-eco1,bench_correction_latency_cycles,6
tical-eco1,bench_update_loop_cycles,4
tical-eco1,cell_area_um2,782383
tical-eco1,core_area_um2,5.79034e+06
tical-eco1,die_area_um2,5.91476e+06
tical-eco1,excepted_endpoints,488
tical-eco1,exceptions,28
tical-eco1,hold_slack_ns,0.046088
tical-eco1,max_delays_ns,9.523
tical-eco1,period_ns,9.523
tical-eco1,power_mw,149.095
tical-eco1,setup_slack_ns,0.699143
tical-eco1,synth_cells,50662
tical-eco1,timed_endpoints,66826
tical-eco1,wire_length_um,4.45175e+06
