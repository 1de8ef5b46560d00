name,figure,value
tanzanite,bench_event_interval_cycles,1768
tanzanite,bench_latency_max_cycles,4608
tanzanite,bench_latency_min_cycles,4608
tanzanite,cell_area_um2,2.342e+06
tanzanite,core_area_um2,5.24777e+06
tanzanite,die_area_um2,5.34652e+06
tanzanite,excepted_endpoints,2166
tanzanite,exceptions,7
tanzanite,hold_slack_ns,0.068857
tanzanite,max_delays_ns,16.4
tanzanite,period_ns,5.88
tanzanite,power_mw,97.9915
tanzanite,setup_slack_ns,0.201238
tanzanite,synth_cells,108057
tanzanite,timed_endpoints,109249
tanzanite,wire_length_um,6.83881e+06
tanzanite_hits,bench_event_interval_cycles,1768
tanzanite_hits,bench_latency_max_cycles,4608
tanzanite_hits,bench_latency_min_cycles,4608
tanzanite_hits,cell_area_um2,2.35797e+06
tanzanite_hits,core_area_um2,5.24777e+06
tanzanite_hits,die_area_um2,5.34652e+06
tanzanite_hits,excepted_endpoints,1346
tanzanite_hits,exceptions,5
tanzanite_hits,hold_slack_ns,0.076274
tanzanite_hits,max_delays_ns,13
tanzanite_hits,period_ns,6.45
tanzanite_hits,power_mw,149.9
tanzanite_hits,setup_slack_ns,0.171289
tanzanite_hits,synth_cells,108629
tanzanite_hits,timed_endpoints,110107
tanzanite_hits,wire_length_um,6.78339e+06
