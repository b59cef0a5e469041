name,figure,value
spray_slice,bench_events_per_cycle,3.917
spray_slice,bench_tx_latency_max_cycles,9
spray_slice,cell_area_um2,7830.58
spray_slice,core_area_um2,17580.9
spray_slice,die_area_um2,17580.9
spray_slice,excepted_endpoints,0
spray_slice,exceptions,2
spray_slice,hold_slack_ns,0.009313
spray_slice,period_ns,1.176
spray_slice,power_mw,69.0313
spray_slice,setup_slack_ns,0.052212
spray_slice,synth_cells,37705
spray_slice,timed_endpoints,52378
spray_slice,wire_length_um,312667
