name,figure,value
tical,bench_comparison_interval_cycles,2
tical,bench_correction_latency_cycles,6
tical,cell_area_um2,775915
tical,core_area_um2,5.78916e+06
tical,die_area_um2,5.91355e+06
tical,excepted_endpoints,684
tical,exceptions,19
tical,hold_slack_ns,0.064741
tical,max_delays_ns,9.523
tical,period_ns,9.523
tical,power_mw,147.869
tical,setup_slack_ns,0.286105
tical,synth_cells,49926
tical,timed_endpoints,44935
tical,wire_length_um,4.41522e+06
