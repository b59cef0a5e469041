name,figure,value
spray_slice,bench_events_per_cycle,3.998
spray_slice,bench_trimmed_flow_wide_cuts,12
spray_slice,bench_tx_latency_max_cycles,9
spray_slice,cell_area_um2,5582.22
spray_slice,core_area_um2,13754.9
spray_slice,die_area_um2,13754.9
spray_slice,excepted_endpoints,0
spray_slice,exceptions,2
spray_slice,hold_slack_ns,0.009138
spray_slice,period_ns,1.176
spray_slice,power_mw,44.5609
spray_slice,setup_slack_ns,0.056712
spray_slice,synth_cells,28932
spray_slice,timed_endpoints,30967
spray_slice,wire_length_um,257870
spray_slice_1ghz,bench_events_per_cycle,3.998
spray_slice_1ghz,bench_trimmed_flow_wide_cuts,12
spray_slice_1ghz,bench_tx_latency_max_cycles,9
spray_slice_1ghz,cell_area_um2,5582.22
spray_slice_1ghz,core_area_um2,13754.9
spray_slice_1ghz,die_area_um2,13754.9
spray_slice_1ghz,excepted_endpoints,0
spray_slice_1ghz,exceptions,2
spray_slice_1ghz,hold_slack_ns,0.009138
spray_slice_1ghz,period_ns,1
spray_slice_1ghz,power_mw,47.7515
spray_slice_1ghz,setup_slack_ns,0.029951
spray_slice_1ghz,synth_cells,28932
spray_slice_1ghz,timed_endpoints,30967
spray_slice_1ghz,wire_length_um,257870
spray_slice_trimmed_cut,bench_events_per_cycle,3.917
spray_slice_trimmed_cut,bench_trimmed_flow_wide_cuts,12
spray_slice_trimmed_cut,bench_tx_latency_max_cycles,9
spray_slice_trimmed_cut,cell_area_um2,5102.3
spray_slice_trimmed_cut,core_area_um2,12978.1
spray_slice_trimmed_cut,die_area_um2,12978.1
spray_slice_trimmed_cut,excepted_endpoints,0
spray_slice_trimmed_cut,exceptions,2
spray_slice_trimmed_cut,hold_slack_ns,0.009502
spray_slice_trimmed_cut,period_ns,1.176
spray_slice_trimmed_cut,power_mw,43.6275
spray_slice_trimmed_cut,setup_slack_ns,0.017087
spray_slice_trimmed_cut,synth_cells,25880
spray_slice_trimmed_cut,timed_endpoints,30449
spray_slice_trimmed_cut,wire_length_um,230757
spray_top,bench_events_per_cycle,3.998
spray_top,bench_trimmed_flow_wide_cuts,12
spray_top,bench_tx_latency_max_cycles,9
spray_top,cell_area_um2,6212.01
spray_top,core_area_um2,23115.8
spray_top,die_area_um2,151569
spray_top,excepted_endpoints,1910
spray_top,exceptions,16
spray_top,hold_slack_ns,0.007858
spray_top,max_delays_ns,11.176
spray_top,period_ns,1.176
spray_top,power_mw,365.23
spray_top,setup_slack_ns,0.210928
spray_top,synth_cells,22778
spray_top,timed_endpoints,50021
spray_top,wire_length_um,566250
spray_top_1ghz,bench_events_per_cycle,3.998
spray_top_1ghz,bench_trimmed_flow_wide_cuts,12
spray_top_1ghz,bench_tx_latency_max_cycles,9
spray_top_1ghz,cell_area_um2,6212.01
spray_top_1ghz,core_area_um2,23115.8
spray_top_1ghz,die_area_um2,151569
spray_top_1ghz,excepted_endpoints,1910
spray_top_1ghz,exceptions,16
spray_top_1ghz,hold_slack_ns,0.007858
spray_top_1ghz,max_delays_ns,11
spray_top_1ghz,period_ns,1
spray_top_1ghz,power_mw,392.179
spray_top_1ghz,setup_slack_ns,0.110465
spray_top_1ghz,synth_cells,22778
spray_top_1ghz,timed_endpoints,50021
spray_top_1ghz,wire_length_um,566250
spray_top_trimmed_cut,bench_events_per_cycle,3.917
spray_top_trimmed_cut,bench_trimmed_flow_wide_cuts,12
spray_top_trimmed_cut,bench_tx_latency_max_cycles,9
spray_top_trimmed_cut,cell_area_um2,4967.07
spray_top_trimmed_cut,core_area_um2,17457.8
spray_top_trimmed_cut,die_area_um2,139397
spray_top_trimmed_cut,excepted_endpoints,1910
spray_top_trimmed_cut,exceptions,16
spray_top_trimmed_cut,hold_slack_ns,0.006972
spray_top_trimmed_cut,max_delays_ns,11.176
spray_top_trimmed_cut,period_ns,1.176
spray_top_trimmed_cut,power_mw,356.181
spray_top_trimmed_cut,setup_slack_ns,0.164834
spray_top_trimmed_cut,synth_cells,19346
spray_top_trimmed_cut,timed_endpoints,41493
spray_top_trimmed_cut,wire_length_um,425369
