name,figure,value
aswan_rohcd,bench_cycles,77070
aswan_rohcd,bench_hit_cycles_per_packet,8
aswan_rohcd,bench_hit_latency_cycles,10
aswan_rohcd,bench_workload_end_ns,642299
aswan_rohcd,bench_workload_start_ns,2364.7
aswan_rohcd,cell_area_um2,1.63029e+06
aswan_rohcd,core_area_um2,4.85453e+06
aswan_rohcd,die_area_um2,5.0205e+06
aswan_rohcd,excepted_endpoints,976
aswan_rohcd,exceptions,21
aswan_rohcd,hold_slack_ns,0.039999
aswan_rohcd,max_delays_ns,8.333
aswan_rohcd,period_ns,8.333
aswan_rohcd,power_mw,123.802
aswan_rohcd,setup_slack_ns,-0.322927
aswan_rohcd,synth_cells,79227
aswan_rohcd,timed_endpoints,88066
aswan_rohcd,wire_length_um,7.00272e+06
