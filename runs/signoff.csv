name,figure,value
tical,bench_comparison_interval_cycles,2
tical,bench_correction_latency_cycles,6
tical,bench_update_loop_cycles,4
tical,cell_area_um2,826640
tical,core_area_um2,5.7951e+06
tical,die_area_um2,5.9196e+06
tical,excepted_endpoints,492
tical,exceptions,28
tical,hold_slack_ns,0.083518
tical,max_delays_ns,9.523
tical,period_ns,9.523
tical,power_mw,155.3
tical,setup_slack_ns,1.2802
tical,synth_cells,52340
tical,timed_endpoints,67480
tical,wire_length_um,5.0094e+06
tical920,bench_comparison_interval_cycles,2
tical920,bench_correction_latency_cycles,6
tical920,bench_update_loop_cycles,4
tical920,cell_area_um2,826640
tical920,core_area_um2,5.7951e+06
tical920,die_area_um2,5.9196e+06
tical920,excepted_endpoints,492
tical920,exceptions,28
tical920,hold_slack_ns,0.083518
tical920,max_delays_ns,8.695
tical920,period_ns,8.695
tical920,power_mw,163.13
tical920,setup_slack_ns,0.45219
tical920,synth_cells,52340
tical920,timed_endpoints,67480
tical920,wire_length_um,5.0094e+06
