name,figure,value
spray_slice,bench_events_per_cycle,3.917
spray_slice,bench_tx_latency_max_cycles,9
spray_slice,cell_area_um2,7904.08
spray_slice,core_area_um2,17611.3
spray_slice,die_area_um2,17611.3
spray_slice,excepted_endpoints,0
spray_slice,exceptions,2
spray_slice,hold_slack_ns,0.009206
spray_slice,period_ns,1.176
spray_slice,power_mw,69.0953
spray_slice,setup_slack_ns,0.036181
spray_slice,synth_cells,38173
spray_slice,timed_endpoints,52378
spray_slice,wire_length_um,303996
spray_top,bench_events_per_cycle,3.917
spray_top,bench_tx_latency_max_cycles,9
spray_top,cell_area_um2,6205.69
spray_top,core_area_um2,20815.5
spray_top,die_area_um2,183213
spray_top,excepted_endpoints,1894
spray_top,exceptions,16
spray_top,hold_slack_ns,0.010335
spray_top,max_delays_ns,11.176
spray_top,period_ns,1.176
spray_top,power_mw,570.104
spray_top,setup_slack_ns,0.177464
spray_top,synth_cells,29427
spray_top,timed_endpoints,41158
spray_top,wire_length_um,501723
