name,figure,value
aswan_rohcd,bench_cycles,77070
aswan_rohcd,bench_hit_cycles_per_packet,8
aswan_rohcd,bench_hit_latency_cycles,10
aswan_rohcd,bench_workload_end_ns,642299
aswan_rohcd,bench_workload_start_ns,2364.7
aswan_rohcd,cell_area_um2,1.63318e+06
aswan_rohcd,core_area_um2,4.85453e+06
aswan_rohcd,die_area_um2,5.0205e+06
aswan_rohcd,excepted_endpoints,804
aswan_rohcd,exceptions,21
aswan_rohcd,hold_slack_ns,0.033043
aswan_rohcd,max_delays_ns,8.333
aswan_rohcd,period_ns,8.333
aswan_rohcd,power_mw,123.849
aswan_rohcd,setup_slack_ns,0.144811
aswan_rohcd,synth_cells,79227
aswan_rohcd,timed_endpoints,87980
aswan_rohcd,wire_length_um,6.98763e+06
