name,figure,value
slss,bench_full_load_from_ns,1.35032e+06
slss,bench_full_load_to_ns,1.4012e+06
slss,bench_idle_from_ns,1.45594e+06
slss,bench_idle_to_ns,1.5601e+06
slss,bench_result_latency_cycles,6273
slss,bench_search_cycles_per_sample,59.984
slss,cell_area_um2,1.73902e+06
slss,core_area_um2,3.72671e+06
slss,die_area_um2,3.84625e+06
slss,excepted_endpoints,94
slss,exceptions,10
slss,hold_slack_ns,0.032504
slss,max_delays_ns,8.68
slss,period_ns,8.68
slss,power_mw,76.0002
slss,setup_slack_ns,0.054282
slss,synth_cells,186083
slss,timed_endpoints,62616
slss,wire_length_um,4.72103e+06
slss_eco,bench_full_load_from_ns,1.35032e+06
slss_eco,bench_full_load_to_ns,1.4012e+06
slss_eco,bench_idle_from_ns,1.45573e+06
slss_eco,bench_idle_to_ns,1.55989e+06
slss_eco,bench_result_latency_cycles,6272
slss_eco,bench_search_cycles_per_sample,59.984
slss_eco,cell_area_um2,1.70074e+06
slss_eco,core_area_um2,3.72671e+06
slss_eco,die_area_um2,3.84625e+06
slss_eco,excepted_endpoints,94
slss_eco,exceptions,10
slss_eco,hold_slack_ns,0.051689
slss_eco,max_delays_ns,8.68
slss_eco,period_ns,8.68
slss_eco,power_mw,73.5698
slss_eco,setup_slack_ns,0.0578
slss_eco,synth_cells,181700
slss_eco,timed_endpoints,61525
slss_eco,wire_length_um,4.6563e+06
